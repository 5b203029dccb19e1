# ----------------------------------------------------------------------------
# eco.tcl  Timing ECO on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] layer_reserves.tcl]

# The flow SDC with the built tree, and the extracted wires of the final
# report at both corners
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

proc report_slack {label} {
  foreach corner {slow fast} {
    utl::info FLW 990 [format "ECO %s: %s corner setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
      $label $corner \
      [sta::worst_slack -max -corner $corner] \
      [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] \
      [sta::total_negative_slack -min -corner $corner]]
  }
}
report_slack before

set block [ord::get_db_block]

# ============================================================================
# Repair
# ============================================================================

# Only new and resized cells may move, so the cells are locked around the
# legalization and the nets of every cell that changed are routed again
remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 991 "ECO: [dict size $changed] nets to route again"

global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Rerouted nets can break the antenna rules again
set antenna_rounds 1
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log

# ============================================================================
# Fill and write
# ============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

estimate_parasitics -global_routing
report_slack "after, global-route estimate"

file mkdir $::env(ECO_RESULTS)
write_db  $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
