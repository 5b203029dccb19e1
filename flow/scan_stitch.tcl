# ----------------------------------------------------------------------------
# scan_stitch.tcl  Four scan chains stitched by placement
# ----------------------------------------------------------------------------

# The flops are cut into four vertical strips of equal count, chain 0 in
# the west, each strip walked in columns up and down, so that a chain
# starts and ends on the south edge beside its scan pads. A synchronizer's
# first stage (a register named meta) travels with the flop that its output
# feeds, so the chain passes it straight to its second stage and never
# ends on it. Within a strip the flops of each clock root (core, fe or SPI
# clock mux) are walked together, so that a chain changes clock domain at
# most twice, and within a root the flops of each clock gate are walked
# together, gates in order of their centre from south to north.
#
# A hop between two clock gates' subtrees sees their skew, up to 0.7 ns at
# the fast corner, and needs hold buffers in shift mode. Stitched by place
# alone, 4,697 of 11,975 hops crossed gates and carried 1,727 post-tree
# hold buffers, while hops within one gate carried none.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set chain_count    4
set strip_columns  6

proc pad_core_net {block port pin} {
  set bterm [$block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad]} {
      return [$inst findITerm $pin]
    }
  }
  utl::error FLW 940 "Scan: port $port reaches no pad"
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock root of a flop, through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net != "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL"} {
      return [$net getName]
    }
    set master_name [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master_name]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [$driver getName]
    }
  }
  return none
}

# Clock gate of a flop, or its clock root where no gate lies between
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net != "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL"} {
      return [$net getName]
    }
    if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
  return none
}

# Items in chain order: a flop, or a first stage with its second stage
set partner [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend scan_flops $inst
  }
}
foreach inst $scan_flops {
  if {![regexp {[./]meta(\\?\[[0-9]+\\?\])?(\$.*)?$} [$inst getName]]} {
    continue
  }
  set second {}
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    set load_inst [$load getInst]
    if {$load_inst != $inst && [is_scan_flop $load_inst]
        && [[$load getMTerm] getName] == "D"} {
      lappend second $load_inst
    }
  }
  if {[llength $second] != 1} {
    utl::error FLW 941 "Scan: first stage [$inst getName] feeds [llength $second] flops"
  }
  dict set partner $inst [lindex $second 0]
}

set followers [dict values $partner]
set items {}
foreach inst $scan_flops {
  if {[lsearch -exact $followers $inst] >= 0} {
    continue
  }
  lassign [flop_centre $inst] x y
  if {[dict exists $partner $inst]} {
    lappend items [list $x $y [list $inst [dict get $partner $inst]] [clock_root $inst] [clock_gate_of $inst]]
  } else {
    lappend items [list $x $y [list $inst] [clock_root $inst] [clock_gate_of $inst]]
  }
}

# Strips of equal flop count, from west to east
set flop_total [llength $scan_flops]
set items      [lsort -integer -index 0 $items]
set chains     {}
set chain      {}
set chain_size 0
set index      0
for {set c 0} {$c < $chain_count} {incr c} {
  set target [expr {$flop_total / $chain_count + ($c < $flop_total % $chain_count ? 1 : 0)}]
  set chain      {}
  set chain_size 0
  while {$chain_size < $target && $index < [llength $items]} {
    set item [lindex $items $index]
    set size [llength [lindex $item 2]]
    if {$chain_size + $size > $target} {
      # A pair would overshoot, so take the next single flop instead
      for {set ahead [expr {$index + 1}]} {$ahead < [llength $items]} {incr ahead} {
        if {[llength [lindex [lindex $items $ahead] 2]] == 1} {
          break
        }
      }
      if {$ahead >= [llength $items]} {
        break
      }
      set single [lindex $items $ahead]
      set items  [lreplace $items $ahead $ahead]
      set items  [linsert $items $index $single]
      continue
    }
    lappend chain $item
    incr chain_size $size
    incr index
  }
  lappend chains $chain
}
while {$index < [llength $items]} {
  set last [expr {$chain_count - 1}]
  lset chains $last [concat [lindex $chains $last] [list [lindex $items $index]]]
  incr index
}

# Stitch each strip in columns, up then down
set lengths {}
set domain_changes 0
set gate_changes   0
for {set c 0} {$c < $chain_count} {incr c} {
  set strip   [lindex $chains $c]
  set domains [dict create]
  foreach item $strip {
    dict lappend domains [lindex $item 3] $item
  }
  set sizes {}
  dict for {root group} $domains {
    lappend sizes [list $root [llength $group]]
  }

  # Smaller domains first. Within a domain each gate's flops are walked in
  # columns, gates from south to north.
  set ordered {}
  set strip_x      [lsort -integer -index 0 $strip]
  set column_width [expr {max(1.0, ([lindex $strip_x end 0] - [lindex $strip_x 0 0]) / double($strip_columns))}]
  foreach entry [lsort -integer -index 1 $sizes] {
    set gates [dict create]
    foreach item [dict get $domains [lindex $entry 0]] {
      dict lappend gates [lindex $item 4] $item
    }
    set centres {}
    dict for {gate group} $gates {
      set sum 0
      foreach item $group {
        incr sum [lindex $item 1]
      }
      lappend centres [list $gate [expr {$sum / [llength $group]}]]
    }
    foreach centre [lsort -integer -index 1 $centres] {
      set group      [lsort -integer -index 0 [dict get $gates [lindex $centre 0]]]
      set width      [expr {[lindex $group end 0] - [lindex $group 0 0]}]
      set columns    [expr {max(1, min([llength $group], round($width / $column_width)))}]
      set per_column [expr {int(ceil([llength $group] / double($columns)))}]
      for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * $per_column}]
        set slice [lrange $group $first [expr {$first + $per_column - 1}]]
        if {$column % 2 == 0} {
          set slice [lsort -integer -index 1 $slice]
        } else {
          set slice [lsort -integer -decreasing -index 1 $slice]
        }
        foreach item $slice {
          lappend ordered {*}[lindex $item 2]
        }
      }
    }
  }

  # The chain ends on the A input of the AND gate ahead of the pad
  set gate_net [[pad_core_net $block scan_out\[$c\] c2p] getNet]
  set scan_out NULL
  while {$gate_net != "NULL" && $scan_out == "NULL"} {
    set driver NULL
    foreach iterm [$gate_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set gate_net NULL
    if {$driver == "NULL"} {
      break
    }
    set master_name [[$driver getMaster] getName]
    if {[string match sg13g2_and2_* $master_name]} {
      set scan_out [$driver findITerm A]
    } elseif {[string match sg13g2_buf_* $master_name]} {
      set gate_net [[$driver findITerm A] getNet]
    }
  }
  if {$scan_out == "NULL"} {
    utl::error FLW 946 "Scan: scan_out\[$c\] pad has no AND gate ahead of it"
  }

  set scan_in  [pad_core_net $block scan_in\[$c\] p2c]
  set previous [$scan_in getNet]
  if {$previous == "NULL"} {
    set previous [odb::dbNet_create $block scan_in_${c}_core]
    odb::dbITerm_connect $scan_in $previous
  }
  foreach inst $ordered {
    set scan_data [$inst findITerm SCD]
    odb::dbITerm_disconnect $scan_data
    odb::dbITerm_connect $scan_data $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The RTL ties scan_out low. Its tie cell goes once nothing else uses it.
  set tie_net [$scan_out getNet]
  odb::dbITerm_disconnect $scan_out
  odb::dbITerm_connect $scan_out $previous
  if {$tie_net != "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    set signal_pins 0
    foreach iterm [$tie getITerms] {
      if {[[$iterm getMTerm] getSigType] == "SIGNAL"} {
        incr signal_pins
      }
    }
    if {$signal_pins == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }

  set last [lindex $ordered end]
  if {[regexp {[./]meta(\\?\[[0-9]+\\?\])?(\$.*)?$} [$last getName]]} {
    utl::error FLW 942 "Scan: chain $c ends on first stage [$last getName]"
  }
  lappend lengths [llength $ordered]
  incr domain_changes [expr {[dict size $domains] - 1}]

  # Each change of clock is a crossing for functional timing, since the
  # flow leaves scan_en free
  set previous_root [clock_root [lindex $ordered 0]]
  set previous_gate [clock_gate_of [lindex $ordered 0]]
  foreach inst [lrange $ordered 1 end] {
    set gate [clock_gate_of $inst]
    if {$gate != $previous_gate} {
      incr gate_changes
      set previous_gate $gate
    }
    set root [clock_root $inst]
    if {$root != $previous_root} {
      utl::info FLW 947 "Scan: chain $c passes from $previous_root to $root at [$inst getName]/SCD"
      set previous_root $root
    }
  }
}

set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > 1} {
  utl::error FLW 943 "Scan: chain lengths $lengths differ by more than one flop"
}
utl::info FLW 944 "Scan: chains of $lengths flops, [dict size $partner] synchronizer pairs kept together,\
  $domain_changes clock domain changes, $gate_changes clock gate changes"
