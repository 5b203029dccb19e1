# ----------------------------------------------------------------------------
# stage_report.tcl  Timing, clock and area figures of one stage
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)

# Every report here is on the built tree
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted wires where the final report wrote them, else global routes
# where the database holds them
set spef $::env(RESULTS_DIR)/[file rootname $::env(REPORT_ODB)].spef
if {[file exists $spef]} {
  set parasitics extracted
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} elseif {[grt::have_routes]} {
  set parasitics global_routing
} else {
  set parasitics placement
}
if {$parasitics ne "extracted"} {
  estimate_parasitics -$parasitics
}

set view [file rootname [file tail $::env(REPORT_SDC)]]
utl::info FLW 980 "Report: $::env(REPORT_ODB) with $view, $parasitics parasitics"

# ============================================================================
# Slack
# ============================================================================

foreach corner {slow fast} {
  utl::info FLW 981 [format "Report: %s corner setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
    $corner \
    [sta::worst_slack -max -corner $corner] \
    [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] \
    [sta::total_negative_slack -min -corner $corner]]
}

foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 3 -digits 3
  report_checks -path_delay min -scenes $corner -format end -group_path_count 3 -digits 3
}

# Hold at the macro inputs
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
foreach corner {slow fast} {
  report_checks -path_delay min -to $macros -scenes $corner -format end -group_path_count 5 -digits 3
}

# SPI input into the shift register
if {[llength [get_clocks -quiet spi_sck]] > 0} {
  report_checks -path_delay max -from [get_ports spi_mosi] -scenes slow \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
}

# ============================================================================
# Clocks
# ============================================================================

foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 3
  report_clock_skew -setup -scenes $corner -digits 3
  report_clock_skew -hold  -scenes $corner -digits 3
}

# ============================================================================
# Cells and area
# ============================================================================

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set cells      0
set area       0.0
set macro_area 0.0
set kinds      [dict create clkbuf 0 clkload 0 hold 0 rebuffer 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master isCover]} {
    continue
  }
  set inst_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $inst_area}]
    continue
  }
  set area [expr {$area + $inst_area}]
  incr cells
  foreach kind [dict keys $kinds] {
    if {[string match "${kind}*" [$inst getName]]} {
      dict incr kinds $kind
    }
  }
}
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

utl::info FLW 982 [format "Report: %d cells, %.0f um2 of cells, utilization %.1f%%" \
  $cells $area [expr {100.0 * ($area + $macro_area) / $core_area}]]
dict for {kind count} $kinds {
  utl::info FLW 983 [format "Report: %6d cells named %s*" $count $kind]
}
