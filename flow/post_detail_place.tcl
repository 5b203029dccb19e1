# ----------------------------------------------------------------------------
# post_detail_place.tcl  Supplies and figures after detailed placement
# ----------------------------------------------------------------------------

# Repair buffers join the supplies here, since ORFS runs global_connect
# only at the final report
global_connect

# Setup at the slow corner with ideal clocks
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master isCover]} {
    continue
  }
  set inst_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $inst_area}]
  } else {
    set area [expr {$area + $inst_area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

utl::info FLW 960 [format "Placed: %d cells, %.0f um2 of cells, utilization %.1f%%" \
  $cells $area [expr {100.0 * ($area + $macro_area) / $core_area}]]
utl::info FLW 961 [format "Placed: slow corner setup WNS %.3f ns, TNS %.3f ns" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew fanout} -digits 3
