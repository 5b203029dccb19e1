# ----------------------------------------------------------------------------
# grt_final.tcl  Repair on the final global route
# ----------------------------------------------------------------------------

# The repair stage ends with a whole new global route, whose detours moved
# setup from 0.000 to -1.871 ns at the slow corner (grt-7). Setup and hold
# are repaired once more on those routes, and antennas again after them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_repaired.odb 5_1_grt_repaired.sdc
source [file join [file dirname [info script]] layer_reserves.tcl]
source [file join [file dirname [info script]] rebuffer_chains.tcl]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

proc legalize_and_route {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report
}

proc report_slack {label} {
  foreach corner {slow fast} {
    utl::info FLW 984 [format "Final global route %s: %s corner setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
      $label $corner \
      [sta::worst_slack -max -corner $corner] \
      [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] \
      [sta::total_negative_slack -min -corner $corner]]
  }
}

report_slack "before repair"

# ============================================================================
# Setup and hold
# ============================================================================

repair_timing_helper -setup
# Chains of rebuffer cells go. A second setup repair in the same session
# stopped with a segmentation fault in the resizer's rebuffering once the
# chains had been deleted (clean-checkout run of a6e8739), so the ECO
# repairs what they leave.
if {[remove_rebuffer_chains "grt_final setup repair"] > 0} {
  estimate_parasitics -global_routing
}
legalize_and_route congestion_final_setup.rpt
estimate_parasitics -global_routing
report_slack "after setup repair"

repair_timing_helper -hold -max_repairs_per_pass 100
legalize_and_route congestion_final_hold.rpt
estimate_parasitics -global_routing
report_slack "after hold repair"

# ============================================================================
# Antennas and guides
# ============================================================================

# A 10% ratio margin, because the kit's deck without its diode credit read
# one mux2's gates at 200.9 against 200 on release 1.0, on a net that this
# repair had passed
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) -ratio_margin 10
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_final.log
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
