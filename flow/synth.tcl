# ----------------------------------------------------------------------------
# synth.tcl  ORFS synthesis with the project's ABC mapping
# ----------------------------------------------------------------------------

# ORFS chooses between its two ABC scripts by ABC_AREA alone, and both
# buffer and size for a delay target. The flow's mapping call is routed to
# ABC_SCRIPT instead, since repair buffers and sizes after placement on
# real wires. The modules in ABC_DELAY_MODULES hold the NCO phase sums,
# whose adders set the clock, so they are mapped first with the stock
# script and its delay target, as in release 1.0.
proc abc {args} {
  set index [lsearch -exact $args -script]

  if {$::env(ABC_DELAY_MODULES) ne ""} {
    set delay_args $args
    lset delay_args [expr {$index + 1}] $::env(SCRIPTS_DIR)/abc_area.script
    set modules [lmap module $::env(ABC_DELAY_MODULES) { format "%s\$*" $module }]
    puts "ABC delay mapping of $modules"
    yosys abc {*}$delay_args -D $::env(ABC_DELAY_PERIOD_IN_PS) {*}$modules
  }

  lset args [expr {$index + 1}] $::env(ABC_SCRIPT)
  puts "ABC area mapping: $::env(ABC_SCRIPT)"
  yosys abc {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
