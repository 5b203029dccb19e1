# ----------------------------------------------------------------------------
# pre_cts.tcl  Clock mux placement before the tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Clock mux placement
# ============================================================================

# Each test clock mux roots its domain's tree. The placer leaves it near its
# input pads, so the tree would start with a long wire. It is moved to the
# centroid of its clock sinks, and legalized after the tree is built.
foreach mux {u_core/u_fe_clock_mux.u_mux u_core/u_spi_clock_mux.u_mux} {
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
  place_inst -name $mux -location [list $x $y] -status PLACED
  utl::info FLW 961 [format "Clock mux: %s moved to (%.1f, %.1f) um, centroid of %d sinks" $mux $x $y $sinks]
}
