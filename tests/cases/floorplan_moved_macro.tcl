# ----------------------------------------------------------------------------
# floorplan_moved_macro.tcl  Placed design with two misplaced macros
# ----------------------------------------------------------------------------

# Reads the placed design from CASE_SOURCE and writes a copy to CASE_RESULTS
# with one state memory pushed 20 um east and 100 um north, into the halo
# of the code memory above it, and one code memory turned to face its pins
# away from the logic.

file mkdir $::env(CASE_RESULTS)
file copy -force [file join $::env(CASE_SOURCE) 2_floorplan.odb] $::env(CASE_RESULTS)
read_db [file join $::env(CASE_SOURCE) 3_place.odb]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
  if {$master_name == "RM_IHPSG13_1P_256x64_c2_bm_bist" && [regexp {0\D*$} [$inst getName]]} {
    set box [$inst getBBox]
    $inst setLocation [expr {[$box xMin] + 20 * $dbu}] [expr {[$box yMin] + 100 * $dbu}]
  }
  if {$master_name == "RM_IHPSG13_1P_512x64_c2_bm_bist" && [regexp {2\D*$} [$inst getName]]} {
    set box    [$inst getBBox]
    set corner [list [$box xMin] [$box yMin]]
    $inst setOrient R0
    $inst setLocation {*}$corner
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
write_db [file join $::env(CASE_RESULTS) 3_place.odb]
