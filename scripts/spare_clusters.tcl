# ----------------------------------------------------------------------------
# spare_clusters.tcl  Spare cell clusters of a database, listed
# ----------------------------------------------------------------------------

# openroad -exit -no_init scripts/spare_clusters.tcl with SPARE_ODB,
# SPARE_LIST, SPARE_BOXES and SPARE_REACH (um) set

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set reach $::env(SPARE_REACH)
set failures {}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ============================================================================
# Clusters by name
# ============================================================================

set clusters [dict create]
set kinds    [dict create]
set area     0.0
set spares   {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([^_]+)_([^_]+)_(\d+)$} [$inst getName] -> cluster kind n]} {
    continue
  }
  lappend spares $inst
  set master [$inst getMaster]
  dict set kinds $kind [$master getName]
  dict update clusters $cluster members {
    dict incr members $kind
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  set box [$inst getBBox]
  dict lappend boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend failures "[$inst getName] is [$inst getPlacementStatus], not FIRM"
  }

  # Supplies on VDD and VSS, inputs on the cluster's own tie nets
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      set supply [expr {[$mterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $supply} {
        lappend failures "[$inst getName]/[$mterm getName] is not on $supply"
      }
      continue
    }
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$iterm getNet]
    if {$kind eq "dfrbpq" && [$mterm getName] eq "CLK"} {
      continue
    }
    if {$net eq "NULL" || ![regexp "^spare_${cluster}_(low|high)_\\d+\$" [$net getName]]} {
      lappend failures "[$inst getName]/[$mterm getName] is not on its cluster's tie nets"
    }
  }
  if {$kind ne "dfrbpq" && ![$inst isDoNotTouch]} {
    lappend failures "[$inst getName] is not dont_touch"
  }
}
# Each tie net: one tie cell of its kind and at most 8 inputs, the
# Liberty fanout limit
foreach net [$block getNets] {
  if {![regexp {^spare_[^_]+_(low|high)_\d+$} [$net getName] -> value]} {
    continue
  }
  set drivers 0
  set loads   0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      incr drivers
      set tie_master [expr {$value eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
      if {[[[$iterm getInst] getMaster] getName] ne $tie_master} {
        lappend failures "[$net getName] is driven by [[$iterm getInst] getName], not a $tie_master"
      }
    } else {
      incr loads
    }
  }
  if {$drivers != 1} {
    lappend failures "[$net getName] has $drivers drivers"
  }
  if {$loads > 8} {
    lappend failures "[$net getName] has $loads inputs, over 8"
  }
}
if {[llength $spares] == 0} {
  puts "spare_clusters: no spare cells in $::env(SPARE_ODB)"
  exit 1
}

# Every cluster holds the same mix
set kind_names [lsort [dict keys $kinds]]
set first_mix {}
dict for {cluster members} $clusters {
  set mix {}
  foreach kind $kind_names {
    lappend mix [expr {[dict exists $members $kind] ? [dict get $members $kind] : 0}]
  }
  if {$first_mix eq {}} {
    set first_mix $mix
  } elseif {$mix ne $first_mix} {
    lappend failures "cluster $cluster holds $mix of $kind_names, others $first_mix"
  }
}

# Spare flops on core_clk, in no scan chain
foreach inst $spares {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    continue
  }
  if {[$clock getNet] eq "NULL" || [string match spare_* [[$clock getNet] getName]]} {
    lappend failures "[$inst getName] takes no clock"
  }
  if {[$inst findITerm SCE] ne "NULL" || [$inst findITerm SCD] ne "NULL"} {
    lappend failures "[$inst getName] is a scan flop"
  }
}

# Cluster outlines and centres, in um from the core's lower-left corner
set centres [dict create]
dict for {cluster list} $boxes {
  set x0 [tcl::mathfunc::min {*}[lmap box $list {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $list {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $list {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $list {lindex $box 3}]]
  dict set outlines $cluster [list $x0 $y0 $x1 $y1]
  dict set centres $cluster [list [um [expr {($x0 + $x1) / 2 - [$core xMin]}]] \
                                  [um [expr {($y0 + $y1) / 2 - [$core yMin]}]]]
}

# ============================================================================
# Farthest point of the standard-cell area
# ============================================================================

# The rows stand for the standard-cell area. Every third row is sampled
# every 10 um and at its ends, and so are the top and bottom rows.
set step 10.0
set points {}
set rows [lsort -integer -command {apply {{a b} {
  expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
set row_lines [lsort -integer -unique [lmap row $rows {[$row getBBox] yMin}]]
set kept_lines [dict create [lindex $row_lines 0] 1 [lindex $row_lines end] 1]
for {set i 0} {$i < [llength $row_lines]} {incr i 3} {
  dict set kept_lines [lindex $row_lines $i] 1
}
foreach row $rows {
  set box [$row getBBox]
  if {![dict exists $kept_lines [$box yMin]]} {
    continue
  }
  set y  [um [expr {([$box yMin] + [$box yMax]) / 2 - [$core yMin]}]]
  set x0 [um [expr {[$box xMin] - [$core xMin]}]]
  set x1 [um [expr {[$box xMax] - [$core xMin]}]]
  for {set x $x0} {$x < $x1} {set x [expr {$x + $step}]} {
    lappend points $x $y
  }
  lappend points $x1 $y
}
set centre_list [dict values $centres]
set farthest_distance -1.0
foreach {x y} $points {
  set nearest Inf
  foreach centre $centre_list {
    lassign $centre cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest_distance} {
    set farthest_distance $nearest
    set farthest [list $x $y]
  }
}
if {$farthest_distance > $reach} {
  lappend failures [format "point (%.0f, %.0f) um of the standard-cell area is %.0f um from the nearest cluster, over %s um" \
    {*}$farthest $farthest_distance $reach]
}

# ============================================================================
# List
# ============================================================================

set out [open $::env(SPARE_LIST) w]
puts $out "# Generated by scripts/spare_clusters.tcl (make spare-list) from [file tail $::env(SPARE_ODB)]; do not edit."
puts $out "# Places are cluster centres in um from the core's lower-left corner."
puts $out ""
set header [format "%-8s %8s %8s %6s" cluster x y cells]
foreach kind $kind_names {
  append header [format " %6s" $kind]
}
puts $out $header
set totals [dict create]
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  set members [dict get $clusters $cluster]
  set cells 0
  dict for {kind count} $members {
    incr cells $count
    dict incr totals $kind $count
  }
  set line [format "%-8s %8.1f %8.1f %6d" $cluster {*}[dict get $centres $cluster] $cells]
  foreach kind $kind_names {
    append line [format " %6d" [expr {[dict exists $members $kind] ? [dict get $members $kind] : 0}]]
  }
  puts $out $line
}
set line [format "%-8s %8s %8s %6d" total "" "" [llength $spares]]
foreach kind $kind_names {
  append line [format " %6d" [dict get $totals $kind]]
}
puts $out $line
puts $out ""
puts $out "Masters:"
foreach kind $kind_names {
  puts $out [format "  %-8s %s" $kind [dict get $kinds $kind]]
}
puts $out ""
puts $out [format "Clusters: %d" [dict size $clusters]]
puts $out [format "Spare cells: %d, %.0f um2" [llength $spares] $area]
puts $out [format "Farthest point of the standard-cell area from a cluster centre: (%.0f, %.0f) um, %.0f um (limit %s um)" \
  {*}$farthest $farthest_distance $reach]
close $out

# Boxes for the picture, in database units
set out [open $::env(SPARE_BOXES) w]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  } elseif {![$master isPad] && ![$master isCover] && ![string match spare_* [$inst getName]]
            && ![string match *fill* [$master getName]]} {
    puts $out "cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
dict for {cluster outline} $outlines {
  puts $out "cluster $outline"
}
lassign $farthest x y
puts $out [format "farthest %d %d" [expr {round($x * $dbu) + [$core xMin]}] [expr {round($y * $dbu) + [$core yMin]}]]
close $out

foreach failure [lrange $failures 0 19] {
  puts "FAIL  $failure"
}
if {[llength $failures] > 0} {
  puts "spare_clusters: [llength $failures] failures"
  exit 1
}
puts [format "spare_clusters: %d clusters, %d cells, farthest point %.0f um" \
  [dict size $clusters] [llength $spares] $farthest_distance]
