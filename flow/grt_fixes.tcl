# ----------------------------------------------------------------------------
# grt_fixes.tcl  Layout fixes on the written global route
# ----------------------------------------------------------------------------

# Well space, clock repeaters and the power grid's TopVia1 are mended on the
# loaded global route and written as 5_1_grt_fixed.odb. The repair stage
# reads that file in a new session, because repair_design stops with
# EST-0104 after cells are made in the same session.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_unrepaired.odb 5_1_grt_unrepaired.sdc
source [file join [file dirname [info script]] layer_reserves.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

global_route -start_incremental

# Well space at the macros
# Rows reach within 2.2 um of the memories on the core's left edge, where
# the macro's NWell and a cell's NWell on another net then lie 1.7 um apart
# (NW.b1 asks for 1.8 um). A blockage over the first site column beside
# each macro moves those cells one site away.
set well_strip  [expr {round(2.2 * $dbu)}]
set well_blocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach {x0 x1} [list [expr {[$box xMin] - $well_strip}] [$box xMin] [$box xMax] [expr {[$box xMax] + $well_strip}]] {
    lappend well_blocks [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  }
}

set well_moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  foreach blockage $well_blocks {
    set area [$blockage getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] &&
        [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      incr well_moved
      break
    }
  }
}
utl::info FLW 986 "Global route: $well_moved cells beside the macros move one site away"

# Clock repeaters
set clock_slew_limit 0.3
set clock_nets       [dict create]
source [file join [file dirname [info script]] clock_repeaters.tcl]

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_layout_fixes.rpt

# Stacked TopVia1 at the macro grids
# Where a macro grid's Metal5 stripe crosses a row rail under a core
# TopMetal1 stripe, the rail's via stack ends in a TopVia1 row that
# overlaps the macro grid's own TopVia1 row (TV1.a, TV1.b). The stripe
# already joins the rail's Metal5 landing, so the stack's TopVia1 goes.
set cut_space [expr {round(0.42 * $dbu)}]
set grid_vias {}
set rail_vias {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via == "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {![string match "via5_6_*" [$via getName]]} {
        continue
      }
      if {[regexp {^via5_6_[0-9]+_([0-9]+)_} [$via getName] -> height] && $height <= 440} {
        lappend rail_vias [list $net $sbox]
      } else {
        lappend grid_vias [list $net $sbox]
      }
    }
  }
}
set removed 0
foreach rail $rail_vias {
  lassign $rail net sbox
  foreach grid $grid_vias {
    lassign $grid grid_net grid_box
    if {$grid_net ne $net} {
      continue
    }
    if {[$sbox xMin] < [$grid_box xMax] + $cut_space && [$sbox xMax] > [$grid_box xMin] - $cut_space &&
        [$sbox yMin] < [$grid_box yMax] + $cut_space && [$sbox yMax] > [$grid_box yMin] - $cut_space} {
      odb::dbSBox_destroy $sbox
      incr removed
      break
    }
  }
}
utl::info FLW 987 "Global route: $removed rail TopVia1 rows removed beside macro grid vias"

# Every net of two or more pins keeps a global route
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    incr unrouted
    if {$unrouted <= 5} {
      utl::warn FLW 988 "Global route: [$net getName] has no route"
    }
  }
}
if {$unrouted > 0} {
  utl::error FLW 989 "Global route: $unrouted nets have no route after the layout fixes"
}

orfs_write_db $::env(RESULTS_DIR)/5_1_grt_fixed.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt_fixed.sdc
