# ----------------------------------------------------------------------------
# post_global_place.tcl  Scan chains and design checks after placement
# ----------------------------------------------------------------------------

# The sample buffers' port B readers go to the pin faces before the chains
# are stitched by place
source [file join [file dirname [info script]] sbuf_readers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]
source [file join [file dirname [info script]] tie_cells.tcl]

# Timing-driven placement keeps the buffers of its trial repair
global_connect

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}

# Constraints that match nothing
utl::teeStringBegin
read_sdc $::env(CONSTRAINTS_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|no valid objects} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

# Unconstrained endpoints and unclocked registers
if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
  lappend failures "unconstrained endpoints or unclocked registers (check_setup above)"
}

# Macro legality
set core   [$block getCoreArea]
set row    [lindex [$block getRows] 0]
set site_w [[$row getSite] getWidth]
set row_h  [[$row getSite] getHeight]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_w != 0 || ([$box yMin] - [$core yMin]) % $row_h != 0
      || [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the placement or manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other != $inst
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# Supply connections
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning]} {
    lappend failures "power grid of $net is not connected"
  }
}

# Unit centroids, for judging the placement against the floorplan
set units [dict create]
set core_x [$core xMin]
set core_y [$core yMin]
foreach inst [$block getInsts] {
  set path [split [$inst getName] /]
  if {[llength $path] < 3 || [lindex $path 0] != "u_core"} {
    continue
  }
  lassign [$inst getLocation] x y
  set unit [lindex $path 1]
  if {![dict exists $units $unit]} {
    dict set units $unit {0 0 0}
  }
  lassign [dict get $units $unit] count sum_x sum_y
  dict set units $unit [list [expr {$count + 1}] [expr {$sum_x + $x - $core_x}] [expr {$sum_y + $y - $core_y}]]
}
foreach name [lsort [dict keys $units]] {
  lassign [dict get $units $name] count sum_x sum_y
  utl::info FLW 953 [format "Unit %-28s %6d cells around (%6.0f, %6.0f)" $name $count \
    [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 49] {
    utl::warn FLW 950 "Check: $failure"
  }
  orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp-failed.odb
  utl::error FLW 951 "Check: [llength $failures] failures after global placement"
}
utl::info FLW 952 "Check: constraints, endpoints, macros and supplies are clean"

source [file join [file dirname [info script]] spare_cells.tcl]
