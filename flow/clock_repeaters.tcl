# ----------------------------------------------------------------------------
# clock_repeaters.tcl  Repeaters on clock nets that detour around macros
# ----------------------------------------------------------------------------

# The tree builder places the branch buffers of a clock whose registers lie
# on both sides of a memory stack on one side, so the branch to the far side
# detours round the stack with no buffer. At global route such a wire gave a
# 3.7 ns slew at its leaf buffers and 2.5 ns of extra insertion delay. Each
# clock net with a load over the slew limit gets a chain of repeaters, a
# buffer every 250 um along a path round the macros, driving its far loads.
# Sourced by grt_fixes.tcl with block, clock_slew_limit and clock_nets set.

set repeater_master [[ord::get_db] findMaster sg13g2_buf_16]
set repeater_step   250.0
set macro_clearance 15.0
set near_distance   150.0
set dbu             [$block getDbUnitsPerMicron]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                              [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Path from one point to another with one vertical leg beside the macro
# that the straight route would cross, on the side nearer to both ends
proc detour_path {from to macro_boxes clearance} {
  lassign $from x0 y0
  lassign $to x1 y1
  set path [list $from]
  foreach box $macro_boxes {
    lassign $box mx0 my0 mx1 my1
    set lo_x [expr {min($x0, $x1)}]
    set hi_x [expr {max($x0, $x1)}]
    set lo_y [expr {min($y0, $y1)}]
    set hi_y [expr {max($y0, $y1)}]
    if {$hi_x < $mx0 || $lo_x > $mx1 || $hi_y < $my0 || $lo_y > $my1} {
      continue
    }
    set left  [expr {$mx0 - $clearance}]
    set right [expr {$mx1 + $clearance}]
    set middle [expr {($x0 + $x1) / 2.0}]
    if {abs($middle - $left) <= abs($middle - $right)} {
      set side $left
    } else {
      set side $right
    }
    lappend path [list $side $y0] [list $side $y1]
    break
  }
  lappend path $to
  return $path
}

# Points every step um along a path, the first one step from its start
proc points_along {path step} {
  set points {}
  set carried 0.0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] x0 y0
    lassign [lindex $path $i] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set position [expr {$step - $carried}]
    while {$position < $length} {
      set fraction [expr {$position / $length}]
      lappend points [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
      set position [expr {$position + $step}]
    }
    set carried [expr {$length - ($position - $step)}]
  }
  return $points
}

set repeaters 0
foreach net [get_nets -hierarchical clknet_*] {
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set slow_loads {}
  foreach pin $loads {
    if {[get_property $pin slew_max] > $clock_slew_limit} {
      lappend slow_loads $pin
    }
  }
  if {[llength $slow_loads] == 0} {
    continue
  }
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set start  [pin_location $driver]

  # Far loads: every load more than near_distance from the driver
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $loads {
    lassign [pin_location $pin] x y
    if {abs($x - [lindex $start 0]) + abs($y - [lindex $start 1]) > $near_distance} {
      lappend far $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {[llength $far] == 0} {
    utl::warn FLW 997 "Clock repeaters: [get_full_name $net] has slow clock loads all near its driver"
    continue
  }
  set target [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
  set points [points_along [detour_path $start $target $macro_boxes $macro_clearance] $repeater_step]
  if {[llength $points] == 0} {
    set points [list $target]
  }

  # The chain is built from the far end, each repeater driving the next.
  # The cells are made in the database, since insert_buffer stops on a
  # database whose rows the detailed placer has not read (SIGFPE).
  set driven [lmap pin $far {sta::sta_to_db_pin $pin}]
  set db_net [sta::sta_to_db_net $net]
  foreach point [lreverse $points] {
    set name "clock_repeater_$repeaters"
    set inst [odb::dbInst_create $block $repeater_master $name]
    $inst setLocation [expr {round([lindex $point 0] * $dbu)}] [expr {round([lindex $point 1] * $dbu)}]
    $inst setPlacementStatus PLACED
    set out_net [odb::dbNet_create $block "${name}_net"]
    $out_net setSigType CLOCK
    foreach iterm $driven {
      $iterm disconnect
      $iterm connect $out_net
    }
    [$inst findITerm X] connect $out_net
    [$inst findITerm A] connect $db_net
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    dict set clock_nets "${name}_net" $out_net
    set driven [list [$inst findITerm A]]
    incr repeaters
  }
  dict set clock_nets [$db_net getName] $db_net
  utl::info FLW 998 [format "Clock repeaters: %d repeaters on %s to %d far loads at (%.0f, %.0f) um" \
    [llength $points] [get_full_name $net] [llength $far] {*}$target]
}

utl::info FLW 999 "Clock repeaters: $repeaters placed"
