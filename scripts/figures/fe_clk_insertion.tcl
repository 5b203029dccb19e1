# ----------------------------------------------------------------------------
# fe_clk_insertion.tcl  fe_clk insertion delay at the slow corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_corner_views slow_1p08V_125C
read_db $::env(FIGURES_ODB)

# The SDC runs at global level, so the names below are set after it
set ::clock_tree_built 1
read_sdc [file join $::env(FIGURES_SDC_DIR) lualaba_func.sdc]

set corner     slow_1p08V_125C
set clock      fe_clk
set limit      [expr {double($::env(FIGURES_INSERTION_LIMIT))}]
set parasitics [read_corner_parasitics $corner]

# Register and macro clock pins that the clock reaches
set register_cells [dict create]
foreach cell [all_registers -clock $clock -edge_triggered] {
  dict set register_cells [get_full_name $cell] 1
}
set sinks {}
foreach pin [clock_network_pins $clock] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[dict exists $register_cells [get_full_name $cell]] || [string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    lappend sinks $pin
  }
}

set registers [dict size $register_cells]
if {[llength $sinks] == 0} {
  figure_line fe_clk_insertion_ns - "at most $limit" FAIL "no $clock register or macro clock pin found"
  exit 1
}

# Late arrival with the SDC's derates, from the clock's edge at the port
set latest   -1e9
set earliest 1e9
set macro_pins 0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > $latest} {
    set latest    $arrival
    set worst_pin [get_full_name $pin]
  }
  if {$arrival < $earliest} {
    set earliest $arrival
  }
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr macro_pins
  }
}

if {$latest <= $limit} {
  set verdict PASS
} else {
  set verdict FAIL
}
figure_line fe_clk_insertion_ns [format %.3f $latest] "at most $limit" $verdict \
  [format "min %.3f ns, worst %s, %d pins (%d on macros), %d registers, %s, %s" \
     $earliest $worst_pin [llength $sinks] $macro_pins $registers $corner $parasitics]

if {$verdict eq "FAIL"} {
  exit 1
}
