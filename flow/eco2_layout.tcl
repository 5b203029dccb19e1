# ----------------------------------------------------------------------------
# eco2_layout.tcl  Layout fixes of the second ECO round
# ----------------------------------------------------------------------------

# The first ECO's layout is extracted in the session. The well strip beside
# the macros is extended by a row at each end, and clock nets with slow
# loads on the extraction get chains of repeaters; the changed nets are
# routed, and the result is written as 6_1_layout.odb of the second round's
# variant, whose timing repair (eco2.tcl) then reads it in a new session:
# repair_design stops with EST-0104 after cells are made in the same
# session.
#
# Run in the first ECO's flow variant, so that load_design reads its final
# database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
source [file join [file dirname [info script]] layer_reserves.tcl]
source [file join [file dirname [info script]] eco_cells.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $::env(ECO_RESULTS)

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# The router's state first, so that nets changed in the session get its
# estimate; the extraction of eco_extract.tcl then replaces every routed
# net's parasitics (no repair runs in this session)
global_route -start_incremental
estimate_parasitics -global_routing
eco_read_spef $::env(ECO_RESULTS)/eco2_layout_before.spef
report_slack "2 layout, before"

# ============================================================================
# Well strip one row beyond each macro end
# ============================================================================

# The strip of grt_fixes.tcl covers the macro's own rows; a cell in the
# row below the west state memory still stood 1.7 um from the macro's NWell
# at its corner (NW.b1). The strip is extended by a row at both ends, and
# the cells in it are left free to move.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set well_strip [expr {round(2.2 * $dbu)}]
set strip_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach {x0 x1} [list [expr {[$box xMin] - $well_strip}] [$box xMin] [$box xMax] [expr {[$box xMax] + $well_strip}]] {
    foreach {y0 y1} [list [expr {[$box yMin] - $row_height}] [$box yMin] [$box yMax] [expr {[$box yMax] + $row_height}]] {
      odb::dbBlockage_create $block $x0 $y0 $x1 $y1
      lappend strip_boxes [list $x0 $y0 $x1 $y1]
    }
  }
}
set strip_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  foreach area $strip_boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend strip_cells [$inst getName]
      break
    }
  }
}
utl::info FLW 972 "ECO 2: well strip extended at [llength $strip_boxes] macro corners, [llength $strip_cells] cells in it move"

set before [eco_snapshot]
foreach name $strip_cells {
  dict set before $name moved
}

# ============================================================================
# Clock nets with slow loads
# ============================================================================

# The clock repeaters of grt_fixes.tcl judged slew at the global-route
# estimate and drove all far loads of a net from one chain: on the
# extraction, fe_clk's clock_repeater_5 reached a leaf buffer 500 um south
# of its other loads (2.0 ns edge, 1.4 ns in that leaf), and a core_clk
# branch net spread over seven leaves across the die (0.4 to 0.9 ns). Each
# clock net with a load over 0.15 ns at the slow corner (the sign-off limit
# is 150 ps at the typical corner) has its loads grouped by place; each far
# group with a slow load gets its own chain of repeaters from the driver,
# and the changed nets are routed again.
set clock_load_limit 0.15
set chain_repeaters 0
set chain_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set snet [get_nets -quiet [$net getName]]
  if {$snet eq ""} {
    utl::error FLW 982 "ECO 2: clock net [$net getName] not found by the timer"
  }
  set driver ""
  set loads {}
  set slow_loads {}
  foreach pin [get_pins -quiet -of_objects $snet] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set io [[$iterm getMTerm] getIoType]
    if {$io eq "OUTPUT"} {
      set driver $iterm
    } elseif {$io eq "INPUT"} {
      lappend loads $iterm
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $clock_load_limit} {
        lappend slow_loads $iterm
        utl::info FLW 973 [format "ECO 2: clock load %s at %.3f ns (slow) on %s" \
          [get_full_name $pin] $slew [$net getName]]
      }
    }
  }
  if {[llength $slow_loads] == 0 || $driver eq ""} {
    continue
  }
  if {[string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set added [clock_chain_split $net $driver $loads $slow_loads chain_repeaters]
  if {[llength $added] > 0} {
    dict set chain_nets [$net getName] $net
    foreach new_net $added {
      dict set chain_nets [$new_net getName] $new_net
    }
  }
}
utl::info FLW 974 "ECO 2: $chain_repeaters clock repeaters on [dict size $chain_nets] clock nets"

eco_finish $before eco2_layout

write_db  $::env(ECO_RESULTS)/6_1_layout.odb
write_sdc $::env(ECO_RESULTS)/6_1_layout.sdc
