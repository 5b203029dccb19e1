# ----------------------------------------------------------------------------
# clock_slew_measure.tcl  Clock-tree pin slew in one mode and corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# Clock-path limits as the mode's SDC sets them, after its own conditions
set ::figures_clock_limits {}
rename ::set_max_transition ::figures_set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::figures_clock_limits $args
  }
  uplevel 1 [list ::figures_set_max_transition {*}$args]
}

read_corner_views $::env(FIGURES_CORNER)
read_db $::env(FIGURES_ODB)
set ::clock_tree_built 1
read_sdc [file join $::env(FIGURES_SDC_DIR) lualaba_$::env(FIGURES_MODE).sdc]

set mode       $::env(FIGURES_MODE)
set corner     $::env(FIGURES_CORNER)
set parasitics [read_corner_parasitics $corner]
set name       clock_path_slew_${mode}_[lindex [split $corner _] 0]
puts "clock path limits read: [llength $::figures_clock_limits]"

# Tightest limit of each clock. Objects other than clocks (the design)
# limit every clock. A -rise or -fall limit is held against both edges.
set clock_limit [dict create]
foreach arguments $::figures_clock_limits {
  set value   {}
  set objects {}
  foreach argument $arguments {
    if {[string match -* $argument]} {
      continue
    }
    if {$value eq "" && [string is double -strict $argument]} {
      set value $argument
    } else {
      lappend objects {*}$argument
    }
  }
  set clocks {}
  foreach object $objects {
    if {[catch {get_name $object} object_name] || [llength [get_clocks -quiet $object_name]] == 0} {
      set clocks [lmap clock [all_clocks] {get_name $clock}]
      break
    }
    lappend clocks $object_name
  }
  foreach clock_name $clocks {
    if {![dict exists $clock_limit $clock_name] || $value < [dict get $clock_limit $clock_name]} {
      dict set clock_limit $clock_name $value
    }
  }
}

if {[dict size $clock_limit] == 0} {
  figure_line $name - "SDC limit" PASS "mode $mode sets no clock-path limit"
  exit 0
}

# ============================================================================
# Slew at every pin of each limited clock's tree
# ============================================================================

set failed 0
dict for {clock_name limit} $clock_limit {
  set worst     -1.0
  set worst_pin {}
  set over      0
  set pins      [clock_network_pins $clock_name]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst     $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {[llength $pins] == 0} {
    figure_line ${name}_$clock_name - "at most $limit" FAIL "no pin of $clock_name found"
    set failed 1
    continue
  }
  if {$over == 0} {
    set verdict PASS
  } else {
    set verdict FAIL
    set failed 1
  }
  figure_line ${name}_$clock_name [format %.3f $worst] "at most $limit" $verdict \
    "worst $worst_pin, $over of [llength $pins] pins over, $parasitics"
}
exit $failed
