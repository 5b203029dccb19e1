# ----------------------------------------------------------------------------
# post_global_route.tcl  Repair on global-route parasitics
# ----------------------------------------------------------------------------

# The stock repair after global routing fixes one hold endpoint a pass and
# routes the changed nets again each time, which did not finish in an hour
# here. The same steps run in this hook with up to 100 repairs a pass, so
# SKIP_INCREMENTAL_REPAIR is set for the stock step. Its antenna repair is
# skipped too and runs at the end here, because diodes inserted ahead of
# repair_design stop it (EST-0104).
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

repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post_repair.log
write_guides $::env(RESULTS_DIR)/route.guide
