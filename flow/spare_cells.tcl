# ----------------------------------------------------------------------------
# spare_cells.tcl  Spare cell clusters for metal-only changes
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set row_h  [[[lindex [$block getRows] 0] getSite] getHeight]

# ============================================================================
# Cluster contents
# ============================================================================

# Kind, master and count in each cluster
set spare_mix {
  nand2  sg13g2_nand2_2   3
  nor2   sg13g2_nor2_2    3
  inv    sg13g2_inv_2     2
  mux2   sg13g2_mux2_1    1
  a21oi  sg13g2_a21oi_1   1
  o21ai  sg13g2_o21ai_1   1
  xor2   sg13g2_xor2_1    1
  xnor2  sg13g2_xnor2_1   1
  dfrbpq sg13g2_dfrbpq_1  2
  buf    sg13g2_buf_4     1
}
set spare_rows 4

# Tie cells for at most 8 loads each, the Liberty fanout limit: in the
# clean-checkout run of 1f2adb1 one tielo held all 30 low inputs of its
# cluster, and the extraction split two of those nets (Section 6.2 of the
# release 1.2 record). Reset pins are tied high, every other input but the
# clock low.
set tie_fanout 8
set low_loads  0
set high_loads 0
foreach {kind master_name count} $spare_mix {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 956 "Spare cells: no master $master_name"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT" || [$mterm getName] eq "CLK"} {
      continue
    }
    if {[$mterm getName] eq "RESET_B"} {
      incr high_loads $count
    } else {
      incr low_loads $count
    }
  }
}
set tielo_count [expr {($low_loads + $tie_fanout - 1) / $tie_fanout}]
set tiehi_count [expr {max(1, ($high_loads + $tie_fanout - 1) / $tie_fanout)}]

set cluster_cells {}
set cluster_width 0
foreach {kind master_name count} [concat $spare_mix [list tielo sg13g2_tielo $tielo_count tiehi sg13g2_tiehi $tiehi_count]] {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 956 "Spare cells: no master $master_name"
  }
  for {set n 0} {$n < $count} {incr n} {
    lappend cluster_cells [list $kind $n $master]
    incr cluster_width [$master getWidth]
  }
}

# Rows of equal width, widest cells first, each into the shortest row
set row_width [expr {int(ceil(double($cluster_width) / $spare_rows / $site_w)) * $site_w + 2 * $site_w}]
set row_used  [lrepeat $spare_rows 0]
set layout    {}
foreach cell [lsort -integer -decreasing -command {apply {{a b} {
                expr {[[lindex $a 2] getWidth] - [[lindex $b 2] getWidth]}}}} $cluster_cells] {
  set row 0
  for {set r 1} {$r < $spare_rows} {incr r} {
    if {[lindex $row_used $r] < [lindex $row_used $row]} {
      set row $r
    }
  }
  lappend layout [list {*}$cell $row [lindex $row_used $row]]
  lset row_used $row [expr {[lindex $row_used $row] + [[lindex $cell 2] getWidth]}]
}
set box_w [expr {max($row_width, [tcl::mathfunc::max {*}$row_used])}]
set box_h [expr {$spare_rows * $row_h}]

# ============================================================================
# Keep-outs
# ============================================================================

# Macros with their halo
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set keepout_boxes {}
set fixed_boxes   {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend keepout_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Centroids of the units on the two busiest paths, from global placement
proc cells_centroid {block prefix} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 956 "Spare cells: no cell under $prefix"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc pins_centroid {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set reader        [cells_centroid $block u_core/u_sample_reader.]
set discriminator [cells_centroid $block u_core/u_discriminator/]
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core/g_lane\\\[(\d+)\\\]\.u_lane/} [$inst getName] -> lane]} {
    dict set lanes $lane 1
  }
}
set lane_centroids {}
foreach lane [lsort -integer [dict keys $lanes]] {
  lappend lane_centroids [cells_centroid $block "u_core/g_lane\\\[$lane\\\].u_lane/"]
}
if {[llength $lane_centroids] == 0} {
  utl::error FLW 956 "Spare cells: no lane found"
}

# Corridors of the sample word (sample buffer pins, reader, each lane) and
# of the epoch loop (each lane to the discriminator). A cluster keeps 50 um
# from each centre line, so that neither bus nor its buffers must go round.
set corridor_half [expr {50.0 * $dbu}]
set corridors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    lappend corridors [list {*}[pins_centroid $inst] {*}$reader]
  }
}
foreach lane $lane_centroids {
  lappend corridors [list {*}$reader {*}$lane]
  lappend corridors [list {*}$lane {*}$discriminator]
}

proc segment_distance {x y segment} {
  lassign $segment x0 y0 x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length2 [expr {$dx * $dx + $dy * $dy}]
  set t 0.0
  if {$length2 > 0} {
    set t [expr {min(1.0, max(0.0, (($x - $x0) * $dx + ($y - $y0) * $dy) / $length2))}]
  }
  return [expr {hypot($x - $x0 - $t * $dx, $y - $y0 - $t * $dy)}]
}

proc boxes_meet {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# ============================================================================
# Cell density after global placement
# ============================================================================

set bin [expr {20 * $dbu}]
set density [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master isCover]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict incr density [list [expr {$x / $bin}] [expr {$y / $bin}]] \
    [expr {[$master getWidth] * [$master getHeight]}]
}

# Share of a box taken by cells, from the bins that it covers
proc box_density {box} {
  upvar 1 density density bin bin
  lassign $box x0 y0 x1 y1
  set area 0
  set bins 0
  for {set bx [expr {$x0 / $bin}]} {$bx <= ($x1 - 1) / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= ($y1 - 1) / $bin} {incr by} {
      if {[dict exists $density [list $bx $by]]} {
        incr area [dict get $density [list $bx $by]]
      }
      incr bins
    }
  }
  return [expr {double($area) / ($bins * $bin * $bin)}]
}

# ============================================================================
# Cluster grid
# ============================================================================

# Row segments by their lower edge, for the legality test
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc row_covers {y x0 x1} {
  upvar 1 rows_at rows_at
  if {![dict exists $rows_at $y]} {
    return ""
  }
  foreach segment [dict get $rows_at $y] {
    lassign $segment row_x0 row_x1 orient
    if {$x0 >= $row_x0 && $x1 <= $row_x1} {
      return $orient
    }
  }
  return ""
}

# A grid of 9 x 9 points on the 2,187 um core puts each point of a square
# within 172 um of a corner, which leaves room for the shifts off the
# keep-outs within the 200 um reach
set spare_reach 200.0
set columns [expr {int(ceil([$core dx] / ($spare_reach * 1.25 * $dbu)))}]
set lines   [expr {int(ceil([$core dy] / ($spare_reach * 1.25 * $dbu)))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $lines}]

# Each grid point takes the legal spot within half a pitch where global
# placement left the fewest cells, at a cost of 1 for every 50 um off the
# point. A point on a code memory row so moves to the row's halo edge.
set search_step  [expr {10 * $dbu}]
set search_reach [expr {min($pitch_x, $pitch_y) / 2.0}]
set cluster_gap  [expr {10 * $dbu}]
set placed_boxes {}
set clusters     {}
set dropped      {}
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set name   "x${column}y${line}"
    set grid_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
    set grid_y [expr {[$core yMin] + ($line + 0.5) * $pitch_y}]
    set best {}
    set steps [expr {int($search_reach / $search_step)}]
    for {set i -$steps} {$i <= $steps} {incr i} {
      for {set j -$steps} {$j <= $steps} {incr j} {
        set offset [expr {hypot($i, $j) * $search_step}]
        if {$offset > $search_reach} {
          continue
        }
        # Lower-left corner on the nearest row and site
        set x0 [expr {$grid_x + $i * $search_step - $box_w / 2.0}]
        set x0 [expr {[$core xMin] + round(($x0 - [$core xMin]) / $site_w) * $site_w}]
        set y0 [expr {$grid_y + $j * $search_step - $box_h / 2.0}]
        set y0 [expr {[$core yMin] + round(($y0 - [$core yMin]) / $row_h) * $row_h}]
        set box [list $x0 $y0 [expr {$x0 + $box_w}] [expr {$y0 + $box_h}]]
        set legal 1
        for {set r 0} {$r < $spare_rows && $legal} {incr r} {
          if {[row_covers [expr {$y0 + $r * $row_h}] $x0 [expr {$x0 + $box_w}]] eq ""} {
            set legal 0
          }
        }
        foreach other [concat $keepout_boxes $fixed_boxes] {
          if {$legal && [boxes_meet $box $other]} {
            set legal 0
          }
        }
        foreach other $placed_boxes {
          lassign $other ox0 oy0 ox1 oy1
          set spaced [list [expr {$ox0 - $cluster_gap}] [expr {$oy0 - $cluster_gap}] \
                           [expr {$ox1 + $cluster_gap}] [expr {$oy1 + $cluster_gap}]]
          if {$legal && [boxes_meet $box $spaced]} {
            set legal 0
          }
        }
        set centre_x [expr {$x0 + $box_w / 2.0}]
        set centre_y [expr {$y0 + $box_h / 2.0}]
        foreach corridor $corridors {
          if {$legal && [segment_distance $centre_x $centre_y $corridor] < $corridor_half + hypot($box_w, $box_h) / 2.0} {
            set legal 0
          }
        }
        if {!$legal} {
          continue
        }
        set cost [expr {[box_density $box] + $offset / (50.0 * $dbu)}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $box]
        }
      }
    }
    if {$best eq {}} {
      lappend dropped $name
      continue
    }
    lappend placed_boxes [lindex $best 1]
    lappend clusters [list $name {*}[lindex $best 1]]
  }
}

# ============================================================================
# Cells, ties and dont_touch
# ============================================================================

# Every spare gate, the tie cells and the tie nets are dont_touch; each
# tie cell drives its own net (spare_<cluster>_low_<n> or _high_<n>) with
# at most 8 inputs, the nearest free ones in the cluster. The flops take
# core_clk at the tree's root net, with data low and reset high. With the
# clock tied too, the sign-off's constrained check read 156 register clock
# pins without a clock in every mode (check_setup), and case analysis on
# those pins did not clear it. On the clock they are sinks of the tree,
# which the tree builder reconnects, so they are not dont_touch (a
# dont_touch sink stops it with ODB-0370). They stay out of the scan
# chains, which are stitched before this.

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set clock_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
if {$clock_net eq "NULL"} {
  utl::error FLW 958 "Spare cells: the core_clk pad drives no net"
}

# Centre of a cell of the layout, from the cluster's lower-left corner
proc layout_centre {cell} {
  upvar 1 row_h row_h
  lassign $cell kind n master row x
  return [list [expr {$x + [$master getWidth] / 2.0}] [expr {($row + 0.5) * $row_h}]]
}

# Each input of the layout goes to the nearest tie cell of its value that
# has room, inputs taken from left to right
proc tie_plan {layout tie_kind value tie_fanout} {
  upvar 1 row_h row_h
  set ties {}
  foreach cell $layout {
    if {[lindex $cell 0] eq $tie_kind} {
      lappend ties [list [lindex $cell 1] {*}[layout_centre $cell]]
    }
  }
  set pins {}
  foreach cell $layout {
    lassign $cell kind n master
    if {$kind in {tielo tiehi}} {
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT" || [$mterm getName] eq "CLK"} {
        continue
      }
      if {([$mterm getName] eq "RESET_B") == ($value eq "high")} {
        lappend pins [list $kind $n [$mterm getName] {*}[layout_centre $cell]]
      }
    }
  }
  set used [dict create]
  set plan [dict create]
  foreach pin [lsort -real -index 3 $pins] {
    lassign $pin kind n pin_name x y
    set best {}
    foreach tie $ties {
      lassign $tie tie_n tie_x tie_y
      if {[dict exists $used $tie_n] && [dict get $used $tie_n] >= $tie_fanout} {
        continue
      }
      set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
      if {$best eq {} || $distance < [lindex $best 1]} {
        set best [list $tie_n $distance]
      }
    }
    if {$best eq {}} {
      utl::error FLW 956 "Spare cells: no $tie_kind cell with room for ${kind}_$n/$pin_name"
    }
    dict incr used [lindex $best 0]
    dict set plan "${kind}_$n/$pin_name" [lindex $best 0]
  }
  return $plan
}
set low_plan  [tie_plan $layout tielo low  $tie_fanout]
set high_plan [tie_plan $layout tiehi high $tie_fanout]

set counts [dict create]
foreach cluster $clusters {
  lassign $cluster name x0 y0
  set tie_nets {}
  for {set n 0} {$n < $tielo_count} {incr n} {
    set net [odb::dbNet_create $block spare_${name}_low_$n]
    dict set tie_nets tielo_$n $net
  }
  for {set n 0} {$n < $tiehi_count} {incr n} {
    set net [odb::dbNet_create $block spare_${name}_high_$n]
    dict set tie_nets tiehi_$n $net
  }
  foreach cell $layout {
    lassign $cell kind n master row x
    set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$n]
    set y [expr {$y0 + $row * $row_h}]
    $inst setOrient [row_covers $y $x0 [expr {$x0 + $box_w}]]
    $inst setLocation [expr {$x0 + $x}] $y
    $inst setPlacementStatus FIRM
    dict incr counts $kind
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      # Supplies by hand, since global_connect passes over dont_touch cells
      if {[$mterm getSigType] eq "POWER"} {
        $iterm connect $vdd
        continue
      } elseif {[$mterm getSigType] eq "GROUND"} {
        $iterm connect $vss
        continue
      } elseif {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin "${kind}_$n/[$mterm getName]"
      if {$kind in {tielo tiehi} && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect [dict get $tie_nets ${kind}_$n]
      } elseif {[$mterm getIoType] eq "INPUT"} {
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[dict exists $high_plan $pin]} {
          $iterm connect [dict get $tie_nets tiehi_[dict get $high_plan $pin]]
        } else {
          $iterm connect [dict get $tie_nets tielo_[dict get $low_plan $pin]]
        }
      }
    }
    if {$kind eq "dfrbpq"} {
      continue
    }
    $inst setDoNotTouch 1
  }
  dict for {key net} $tie_nets {
    $net setDoNotTouch 1
  }
}
global_connect

set spare_area 0.0
foreach cell $layout {
  set master [lindex $cell 2]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set spare_total 0
dict for {kind count} $counts {
  incr spare_total $count
}
utl::info FLW 957 [format "Spare cells: %d clusters of %d cells (%.0f um2) on a %d x %d grid, %d cells in all" \
  [llength $clusters] [llength $layout] $spare_area $columns $lines $spare_total]
utl::info FLW 957 "Spare cells by kind: $counts"
if {[llength $dropped] > 0} {
  utl::info FLW 957 "Spare cells: grid points without a legal spot: [join $dropped {, }]"
}
