# ----------------------------------------------------------------------------
# scan_enable_tree.tcl  Placed buffer trees for scan enable and resets
# ----------------------------------------------------------------------------

# scan_en reaches every scan flop and clock gate, over 10,000 pins. The
# kit's fanout limit of 8 made the resizer string its buffers in a chain
# 22 deep (9.5 ns at the slow corner). Here the loads are clustered by
# place, eight to a buffer, level by level, into a tree about five deep.
# The core reset reaches as many RESET_B pins. The resizer's tree for it
# was up to 14 buffers deep, most of them sg13g2_buf_1, and reached its
# farthest pin 6.5 ns after its first buffer at the slow corner, so every
# reset net with over 500 loads gets the same tree.

set block [ord::get_db_block]

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads behind any buffers already on the net, and those buffers
proc collect_loads {net loads_name buffers_name} {
  upvar 1 $loads_name loads $buffers_name buffers
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend buffers $inst
      collect_loads [[$inst findITerm X] getNet] loads buffers
    } else {
      lappend loads $iterm
    }
  }
}

# Loads clustered by place, eight to a buffer, level by level
proc build_tree {root_net prefix} {
  set block   [ord::get_db_block]
  set db      [ord::get_db]
  set dbu     [$block getDbUnitsPerMicron]
  set core    [$block getCoreArea]
  set fanout  8
  set buffer_masters [list [$db findMaster sg13g2_buf_4] [$db findMaster sg13g2_buf_8] \
                           [$db findMaster sg13g2_buf_16]]

  set loads   {}
  set buffers {}
  collect_loads $root_net loads buffers
  foreach iterm $loads {
    odb::dbITerm_disconnect $iterm
  }
  foreach inst $buffers {
    set output_net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }

  # Columns by x and runs of eight by y within a column
  set level 0
  set added 0
  while {[llength $loads] > $fanout} {
    set entries {}
    foreach iterm $loads {
      lappend entries [concat [iterm_centre $iterm] [list $iterm]]
    }
    set cluster_count [expr {int(ceil([llength $entries] / double($fanout)))}]
    set column_count  [expr {max(1, int(round(sqrt($cluster_count))))}]
    set per_column    [expr {int(ceil([llength $entries] / double($column_count)))}]
    set per_column    [expr {int(ceil($per_column / double($fanout))) * $fanout}]
    set entries       [lsort -integer -index 0 $entries]
    set master        [lindex $buffer_masters [expr {min($level, 2)}]]
    set next_loads    {}
    for {set first 0} {$first < [llength $entries]} {incr first $per_column} {
      set column [lsort -integer -index 1 [lrange $entries $first [expr {$first + $per_column - 1}]]]
      for {set start 0} {$start < [llength $column]} {incr start $fanout} {
        set group [lrange $column $start [expr {$start + $fanout - 1}]]
        set net   [odb::dbNet_create $block ${prefix}_${level}_$added]
        set inst  [odb::dbInst_create $block $master ${prefix}_buffer_${level}_$added]
        set sum_x 0
        set sum_y 0
        foreach entry $group {
          odb::dbITerm_connect [lindex $entry 2] $net
          incr sum_x [lindex $entry 0]
          incr sum_y [lindex $entry 1]
        }
        odb::dbITerm_connect [$inst findITerm X] $net

        # At the core load nearest the centroid, which is never over a macro
        # or in the pad ring
        set centre_x [expr {$sum_x / [llength $group]}]
        set centre_y [expr {$sum_y / [llength $group]}]
        set nearest  [list [expr {min(max($centre_x, [$core xMin]), [$core xMax] - $dbu)}] \
                           [expr {min(max($centre_y, [$core yMin]), [$core yMax] - $dbu)}] Inf]
        foreach entry $group {
          if {[[[[lindex $entry 2] getInst] getMaster] isPad]} {
            continue
          }
          set distance [expr {abs([lindex $entry 0] - $centre_x) + abs([lindex $entry 1] - $centre_y)}]
          if {$distance < [lindex $nearest 2]} {
            set nearest [list [lindex $entry 0] [lindex $entry 1] $distance]
          }
        }
        $inst setLocation [lindex $nearest 0] [lindex $nearest 1]
        $inst setPlacementStatus PLACED
        lappend next_loads [$inst findITerm A]
        incr added
      }
    }
    set loads $next_loads
    incr level
  }
  foreach iterm $loads {
    odb::dbITerm_connect $iterm $root_net
  }
  return [list [llength $buffers] $added $level]
}

# Scan enable
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set root_net [[[$iterm getInst] findITerm p2c] getNet]
  }
}
lassign [build_tree $root_net scan_enable] removed added levels
utl::info FLW 945 "Scan enable: $removed buffers replaced by a tree of $added in $levels levels"

# Reset nets, found from the RESET_B pins back through buffers
set reset_loads [dict create]
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    continue
  }
  set net [$iterm getNet]
  while {1} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver == "NULL" || ![is_buffer $driver]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  dict incr reset_loads [$net getName]
}
set reset_index 0
dict for {name count} $reset_loads {
  if {$count <= 500} {
    continue
  }
  lassign [build_tree [$block findNet $name] reset_tree_$reset_index] removed added levels
  utl::info FLW 948 "Reset $name: $count RESET_B pins, $removed buffers replaced by a tree of $added in $levels levels"
  incr reset_index
}
