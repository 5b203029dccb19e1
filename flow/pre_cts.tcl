# ----------------------------------------------------------------------------
# pre_cts.tcl  Clock mux placement before the tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Clock mux placement
# ============================================================================

# Each test clock mux roots its domain's tree. The placer leaves it near its
# input pads, so the tree would start with a long wire. The SPI mux is moved
# to the centroid of its clock sinks, and legalized after the tree is built.
#
# The fe_clk sinks lie on both sides of the sample buffer stack, so their
# centroid falls inside the stack. Legalized from there in run e6, the mux
# stood at the stack's south edge, 940 um of buffered wire from its pad,
# and every branch to the north side went round the stack: 1.85 ns from the
# port to the mux output and 4.26 ns of insertion at the routed layout. The
# fe mux is now put on the line from the centroid to its pad, at the first
# point 15 um clear of every macro, snapped to a row, and held FIRM, since
# the tree builder otherwise moves it to the centroid of the macro clock
# pins. The pad's wire is then one buffered stage, and both sides of the
# stack are about equally far.
set macro_clearance 15.0
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $macro_clearance}] \
                              [expr {[$box yMin] / double($dbu) - $macro_clearance}] \
                              [expr {[$box xMax] / double($dbu) + $macro_clearance}] \
                              [expr {[$box yMax] / double($dbu) + $macro_clearance}]]
  }
}

proc in_macro_box {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Row origin, orientation and site width at a point, in um
proc row_at {block x y} {
  set dbu [$block getDbUnitsPerMicron]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y * $dbu >= [$box yMin] && $y * $dbu < [$box yMax] &&
        $x * $dbu >= [$box xMin] && $x * $dbu < [$box xMax]} {
      lassign [$row getOrigin] ox oy
      set site [[$row getSite] getWidth]
      return [list [expr {$ox / double($dbu)}] [expr {$oy / double($dbu)}] [$row getOrient] \
                   [expr {$site / double($dbu)}]]
    }
  }
  error "no row at ($x, $y) um"
}

foreach {mux pad} {u_core/u_fe_clock_mux.u_mux u_pad_fe_clk u_core/u_spi_clock_mux.u_mux {}} {
  set inst [$block findInst $mux]
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr sinks
    }
  }
  set x [expr {$sum_x / $sinks / $dbu}]
  set y [expr {$sum_y / $sinks / $dbu}]
  if {$pad eq ""} {
    place_inst -name $mux -location [list $x $y] -status PLACED
    utl::info FLW 961 [format "Clock mux: %s moved to (%.1f, %.1f) um, centroid of %d sinks" $mux $x $y $sinks]
    continue
  }

  # From the centroid back towards the pad, clamped into the core, to the
  # first point 15 um clear of every macro that has a row
  lassign [[[$block findInst $pad] findITerm p2c] getAvgXY] found pad_x pad_y
  set to_x   [expr {min(max($pad_x, [$core xMin] + 10 * $dbu), [$core xMax] - 10 * $dbu) / double($dbu)}]
  set to_y   [expr {min(max($pad_y, [$core yMin] + 10 * $dbu), [$core yMax] - 10 * $dbu) / double($dbu)}]
  set length [expr {hypot($x - $to_x, $y - $to_y)}]
  set steps  [expr {max(1, int($length / 2.0))}]
  set found_point 0
  for {set step 0} {$step <= $steps} {incr step} {
    set at_x [expr {$x + ($to_x - $x) * $step / double($steps)}]
    set at_y [expr {$y + ($to_y - $y) * $step / double($steps)}]
    if {![in_macro_box $at_x $at_y $macro_boxes] && ![catch {row_at $block $at_x $at_y}]} {
      set found_point 1
      break
    }
  }
  if {!$found_point} {
    error "no free point between the centroid of $mux's sinks and $pad"
  }
  lassign [row_at $block $at_x $at_y] row_x row_y orient site
  set at_x [expr {$row_x + floor(($at_x - $row_x) / $site) * $site}]
  $inst setOrient $orient
  $inst setLocation [expr {round($at_x * $dbu)}] [expr {round($row_y * $dbu)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 961 [format "Clock mux: %s held at (%.1f, %.1f) um, %.0f um from %s towards the centroid of %d sinks at (%.1f, %.1f)" \
    $mux $at_x $row_y [expr {hypot($at_x - $to_x, $row_y - $to_y)}] $pad $sinks $x $y]
}
