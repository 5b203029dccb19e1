# ----------------------------------------------------------------------------
# pre_cts.tcl  Placement fence release and clock mux placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Placement fence
# ============================================================================

# The fe_clk fence of global placement is taken away once its registers are
# placed. Tree and repair buffers join no group, so legalization would
# otherwise push every buffer of those registers out of it.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ============================================================================
# Clock mux placement
# ============================================================================

# Each test clock mux roots its domain's tree. The placer leaves it near its
# input pads, so the tree would start with a long wire. The SPI mux is moved
# to the centroid of its clock sinks and legalized after the tree is built.
# The fe mux takes the place of the register sink nearest its clock pad, so
# that the pad's wire stays short, and is held there as FIRM, since the tree
# builder otherwise moves it to the centroid of the sample buffers' clock
# pins, inside the macros, whence legalization took it 500 to 600 um from
# the pad side. The register is moved aside by the legalization after the
# tree.
foreach {mux pad} {u_core/u_fe_clock_mux.u_mux u_pad_fe_clk u_core/u_spi_clock_mux.u_mux {}} {
  set inst [$block findInst $mux]
  if {$pad ne ""} {
    lassign [[[$block findInst $pad] findITerm p2c] getAvgXY] found pad_x pad_y
  }
  set sum_x   0.0
  set sum_y   0.0
  set sinks   0
  set nearest Inf
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
    if {$pad ne "" && ![[[$iterm getInst] getMaster] isBlock]} {
      set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set near [$iterm getInst]
      }
    }
  }

  if {$pad eq ""} {
    set x [expr {$sum_x / $sinks / $dbu}]
    set y [expr {$sum_y / $sinks / $dbu}]
    place_inst -name $mux -location [list $x $y] -status PLACED
    set rule "at the centroid of its $sinks sinks"
  } else {
    $inst setOrient [$near getOrient]
    $inst setLocation {*}[$near getLocation]
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set rule "held at [$near getName], of its $sinks sinks the nearest to $pad"
  }
  utl::info FLW 961 [format "Clock mux: %s moved to (%.1f, %.1f) um, %s" $mux $x $y $rule]
}
