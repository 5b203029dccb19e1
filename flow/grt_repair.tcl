# ----------------------------------------------------------------------------
# grt_repair.tcl  Repair on global-route parasitics, as a stage of its own
# ----------------------------------------------------------------------------

# The stock repair after global routing fixes one hold endpoint a pass and
# routes the changed nets again each time, which did not finish in an hour
# here. This stage runs the same steps with up to 100 repairs a pass on the
# written global route with its layout fixes (5_1_grt_fixed.odb, from
# grt_fixes.tcl) and writes 5_1_grt_repaired.odb, which grt_final.tcl
# repairs once more on the final global route. Run as a hook inside the global-route step, its first
# repair stopped twice with GRT-0232 in the resizer's own incremental
# routing, while the same steps on the loaded database finished; so the
# stock step now only routes, with SKIP_INCREMENTAL_REPAIR and
# SKIP_ANTENNA_REPAIR set. Antenna repair runs at the end here, because
# diodes inserted ahead of repair_design stop it (EST-0104), as do cells
# made in the same session.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_fixed.odb 5_1_grt_fixed.sdc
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
    utl::info FLW 985 [format "Global route %s: %s corner setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
      $label $corner \
      [sta::worst_slack -max -corner $corner] \
      [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] \
      [sta::total_negative_slack -min -corner $corner]]
  }
}

report_slack "before repair"

# ============================================================================
# Slew, capacitance and setup
# ============================================================================

repair_design_helper
legalize_and_route congestion_post_repair_design.rpt
estimate_parasitics -global_routing

repair_timing_helper -setup
# Chains of rebuffer cells go. A second setup repair in the same session
# stopped with a segmentation fault in the resizer's rebuffering once the
# chains had been deleted (clean-checkout run of a6e8739), so the ECO
# repairs what they leave.
if {[remove_rebuffer_chains "grt_repair setup repair"] > 0} {
  estimate_parasitics -global_routing
}
legalize_and_route congestion_post_repair_setup.rpt
estimate_parasitics -global_routing
report_slack "after setup repair"

# ============================================================================
# Hold
# ============================================================================

repair_timing_helper -hold -max_repairs_per_pass 100
legalize_and_route congestion_post_repair_hold.rpt
estimate_parasitics -global_routing
report_slack "after hold repair"

# ============================================================================
# Antennas and guides
# ============================================================================

# The incremental routes of the repair follow the loaded guides, so the
# whole design is routed again once, with the stock step's congestion
# iterations, before the antenna repair.
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
report_slack "after the final global route"

repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post_repair.log
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt_repaired.sdc
