# ----------------------------------------------------------------------------
# post_cts.tcl  Clock pad buffers, test clock taps and repair
# ----------------------------------------------------------------------------

# The tree step loads the placed SDC, written with ideal clocks. The flow SDC
# is read again with the tree marked built, so that repair sees the insertion
# delay of every clock. SDC_FILE is gone at this stage, hence its own name.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

estimate_parasitics -placement

# ============================================================================
# Clock pad buffers
# ============================================================================

# The tree builder skips the net that a pad drives (CTS-0116), and a buffer
# there before the tree makes it skip the whole tree (CTS-0105). The pad
# would then drive the wire to the tree root itself, some 0.3 pF. A strong
# buffer at the core edge in front of each clock pad takes that load, with
# repeaters every 500 um towards the centre of the loads.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

foreach pad {u_pad_core_clk u_pad_fe_clk u_pad_spi_sck} {
  set output [[$block findInst $pad] findITerm p2c]
  set net    [$output getNet]
  lassign [$output getAvgXY] found x y
  set start_x [expr {min(max($x, [$core xMin] + 5 * $dbu), [$core xMax] - 5 * $dbu) / double($dbu)}]
  set start_y [expr {min(max($y, [$core yMin] + 5 * $dbu), [$core yMax] - 5 * $dbu) / double($dbu)}]

  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] != [$block findInst $pad]} {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x / double($dbu)}]
      set sum_y [expr {$sum_y + $y / double($dbu)}]
      incr loads
    }
  }
  set end_x [expr {$sum_x / $loads}]
  set end_y [expr {$sum_y / $loads}]
  set length  [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set stages  [expr {max(1, int(ceil($length / 500.0)))}]

  for {set stage 0} {$stage < $stages} {incr stage} {
    set x [expr {$start_x + ($end_x - $start_x) * $stage / $stages}]
    set y [expr {$start_y + ($end_y - $start_y) * $stage / $stages}]
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_16 \
      -location [list $x $y] -buffer_name ${pad}_clock_buffer -net_name ${pad}_clock]
    set net [[[sta::sta_to_db_inst $buffer] findITerm X] getNet]
  }
  utl::info FLW 960 [format "Clock pad: %s buffered in %d stages over %.0f um to %d loads" \
    $pad $stages $length $loads]
}

estimate_parasitics -placement

# ============================================================================
# Clock mux output
# ============================================================================

# The fe clock mux (sg13g2_mux2_2) stands at the pad side of its domain
# (pre_cts.tcl), and the tree builder starts the register tree at the
# centre of the sinks' box, some 400 um away. A buffer beside the mux takes
# that wire: in a tree-stage trial it took the mux from 0.44 to 0.21 ns.
set mux     [$block findInst u_core/u_fe_clock_mux.u_mux]
set mux_net [[$mux findITerm X] getNet]
lassign [$mux getLocation] x y
set mux_buffer [sta::sta_to_db_inst [insert_buffer -net [get_nets [$mux_net getName]] -buffer_cell sg13g2_buf_16 \
  -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
  -buffer_name fe_clock_mux_buffer -net_name fe_clock_mux]]
utl::info FLW 967 "Clock mux: [$mux getName] drives a sg13g2_buf_16 beside it"

# The tree builder roots the small tree of the sample buffers' clock pins
# and the two port A collar gates at the centroid of those six sinks, which
# lies inside the buffer stack, so it stood at the stack's south edge: in
# run e6 the north collar gate's clock ran 1,030 um round the stack from
# there. The mux stands at the stack's west face, where the clock pins are
# too. Each buffer of that tree, whose loads are only macro pins, clock
# gates or buffers of the same kind, is moved to the mux's column at the
# mean height of its loads, from the leaves up, and legalized after repair.
proc clock_tree_order {driver} {
  set order   {}
  set pending [list $driver]
  while {[llength $pending] > 0} {
    set pending [lassign $pending driver]
    set net [$driver getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend order $inst
        lappend pending [$inst findITerm X]
      }
    }
  }
  return $order
}

lassign [$mux getLocation] mux_x mux_y
set face_buffers [dict create]
foreach inst [lreverse [clock_tree_order [$mux_buffer findITerm X]]] {
  set sum_y 0.0
  set loads 0
  set face  1
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load   [$iterm getInst]
    set master [[$load getMaster] getName]
    if {![[$load getMaster] isBlock] && ![string match *lgcp* $master] &&
        ![dict exists $face_buffers [$load getName]]} {
      set face 0
      break
    }
    lassign [$iterm getAvgXY] found load_x load_y
    set sum_y [expr {$sum_y + $load_y}]
    incr loads
  }
  if {!$face || $loads == 0} {
    continue
  }
  dict set face_buffers [$inst getName] 1
  lassign [$inst getLocation] old_x old_y
  set new_y [expr {round($sum_y / $loads)}]
  $inst setLocation $mux_x $new_y
  utl::info FLW 966 [format "Clock mux: %s moved from (%.0f, %.0f) to (%.0f, %.0f) um, beside the mux, for %d loads" \
    [$inst getName] [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
    [expr {$mux_x / double($dbu)}] [expr {$new_y / double($dbu)}] $loads]
}

estimate_parasitics -placement

# ============================================================================
# Stray clock sinks
# ============================================================================

# The tree builder's H-tree has no branch on the far side of the sample
# buffer stack, so fe_clk registers placed south of it hung on leaves north
# of it: in run e6 a leaf buffer drove sample[0] and an enable synchronizer
# 600 um away round the stack, 4.26 ns of insertion and 1.37 ns of slew at
# the routed layout. Below the fe mux, a register over 200 um from its leaf
# buffer is moved to a new sg13g2_buf_4 at the centre of its group (strays
# within 100 um of each other, up to 8), fed from the net of the same
# ungated buffer tree whose driver is nearest to the group and has fewer
# than 8 loads, not one of these new nets, so that no stray buffer hangs on
# another. Nets behind a clock gate are not changed.
set stray_distance 200.0
set stray_group    100.0
set stray_master   [[ord::get_db] findMaster sg13g2_buf_4]

proc um_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc inst_xy {inst} {
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Nets of the buffer tree below a driver pin, through buffers only
proc buffer_tree_nets {driver} {
  set nets    {}
  set pending [list $driver]
  while {[llength $pending] > 0} {
    set pending [lassign $pending driver]
    set net [$driver getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend nets [list $net [$driver getInst]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [[$iterm getInst] findITerm X]
      }
    }
  }
  return $nets
}

proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

set tree   [buffer_tree_nets [$mux findITerm X]]
set strays {}
foreach entry $tree {
  lassign $entry net driver
  lassign [inst_xy $driver] dx dy
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]] ||
        [string match *lgcp* [$master getName]]} {
      continue
    }
    lassign [um_xy $iterm] x y
    if {abs($x - $dx) + abs($y - $dy) > $stray_distance} {
      lappend strays [list $x $y $iterm $net]
    }
  }
}

set groups {}
foreach stray $strays {
  lassign $stray x y
  set placed 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    lassign [lindex $group 0] gx gy
    if {[llength $group] < 8 && abs($x - $gx) + abs($y - $gy) <= $stray_group} {
      lset groups $index [concat $group [list $stray]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $stray]
  }
}

set stray_index 0
foreach group $groups {
  set sum_x 0.0
  set sum_y 0.0
  set old_nets {}
  foreach stray $group {
    lassign $stray x y iterm net
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend old_nets [$net getName]
  }
  set cx [expr {$sum_x / [llength $group]}]
  set cy [expr {$sum_y / [llength $group]}]

  set best_net  ""
  set best_dist Inf
  foreach entry [buffer_tree_nets [$mux findITerm X]] {
    lassign $entry net driver
    if {[lsearch -exact $old_nets [$net getName]] >= 0 || [input_loads $net] >= 8 ||
        [string match clknet_stray_* [$net getName]]} {
      continue
    }
    lassign [inst_xy $driver] dx dy
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$distance < $best_dist} {
      set best_dist $distance
      set best_net  $net
    }
  }
  if {$best_net eq ""} {
    utl::warn FLW 968 [format "Stray clock sinks: no net with a free load for %d sinks at (%.0f, %.0f)" \
      [llength $group] $cx $cy]
    continue
  }

  incr stray_index
  set buffer [odb::dbInst_create $block $stray_master clkbuf_stray_$stray_index]
  set buffer_net [odb::dbNet_create $block clknet_stray_$stray_index]
  $buffer_net setSigType CLOCK
  $buffer setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best_net
  [$buffer findITerm X] connect $buffer_net
  foreach stray $group {
    set iterm [lindex $stray 2]
    $iterm disconnect
    $iterm connect $buffer_net
  }
  utl::info FLW 969 [format "Stray clock sinks: %d at (%.0f, %.0f) from %s moved to clkbuf_stray_%d on %s, %.0f um away" \
    [llength $group] $cx $cy [join [lsort -unique $old_nets] ,] $stray_index [$best_net getName] $best_dist]
}

estimate_parasitics -placement

# ============================================================================
# Sample buffer read clock
# ============================================================================

# The registers that take a sample buffer's port B read data (the sample
# reader's dout_pins and the BIST collar's dout_sample) hang on leaves of
# the register tree west of the stack, while the macro's B_CLK hangs on a
# leaf of the macro tree at the middle of its pin face. That macro tree net
# serves both faces of the stack, so routed it goes round the stack, which
# the placement estimate here does not see. In the clean-checkout run of
# 78da021 the tree stage read 0.1 ns between g_sbuf[0]'s B_CLK and its
# dout_pins clocks, and the routed layout 0.57 ns (2.792 against 2.222 ns):
# each ECO round then missed setup on the port B read (7.0 ns of access and
# 0.6 ns of wire) by 0.15 to 0.24 ns, and no repair can move a macro's
# clock. Those registers now take their clock from the net that feeds the
# macro's own leaf, through a sg13g2_buf_16 branch at their centroid and a
# sg13g2_buf_4 for each group of up to 8 (sorted by height), as the tree
# builder's leaves are. Launch and capture then share the clock path down to
# that net, so its routing moves both alike, and the capture's path below
# it is one branch stage longer than the launch's. Their other paths (into
# the sample reader's centre registers) had over 6 ns of setup slack in
# that run; the scan links into them go to hold repair below. Registers
# behind a clock gate are left as they are.
set read_leaf_master   [[ord::get_db] findMaster sg13g2_buf_4]
set read_branch_master [[ord::get_db] findMaster sg13g2_buf_16]

# Register data pins fed from a net through buffers only
proc buffered_data_loads {net} {
  set found   {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
        lappend found $inst
      }
    }
  }
  return $found
}

set read_index 0
foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13_2P_* [[$macro getMaster] getName]]} {
    continue
  }
  set leaf      [[[$macro findITerm B_CLK] getNet] getFirstOutput]
  set leaf_inst [$leaf getInst]
  if {![string match sg13g2_buf_* [[$leaf_inst getMaster] getName]]} {
    utl::warn FLW 975 "Sample buffer read clock: [$macro getName] B_CLK is not driven by a tree buffer; left as it is"
    continue
  }
  set feed [[$leaf_inst findITerm A] getNet]
  set feed_loads 0
  foreach iterm [$feed getITerms] {
    if {[$iterm isInputSignal]} {
      incr feed_loads
    }
  }
  if {$feed_loads >= 8} {
    utl::warn FLW 975 "Sample buffer read clock: [$feed getName] has no free load for [$macro getName]'s readers; left as they are"
    continue
  }

  # Readers of port B whose clock comes from a tree buffer
  set readers [dict create]
  foreach iterm [$macro getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach reader [buffered_data_loads [$iterm getNet]] {
      set clock_pin [$reader findITerm CLK]
      set driver    [[$clock_pin getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        dict set readers [$reader getName] $clock_pin
      }
    }
  }
  if {[dict size $readers] == 0} {
    continue
  }

  set sinks {}
  set sum_x 0.0
  set sum_y 0.0
  dict for {name clock_pin} $readers {
    lassign [$clock_pin getAvgXY] found x y
    lappend sinks [list $x $y $clock_pin]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set sinks  [lsort -integer -index 1 $sinks]
  set groups [expr {int(ceil([llength $sinks] / 8.0))}]
  set size   [expr {int(ceil([llength $sinks] / double($groups)))}]

  set branch     [odb::dbInst_create $block $read_branch_master clkbuf_read_branch_$read_index]
  set branch_net [odb::dbNet_create $block clknet_read_branch_$read_index]
  $branch_net setSigType CLOCK
  $branch setLocation [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]
  $branch setPlacementStatus PLACED
  [$branch findITerm A] connect $feed
  [$branch findITerm X] connect $branch_net

  set old_nets {}
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set leaf_new [odb::dbInst_create $block $read_leaf_master clkbuf_read_leaf_${read_index}_$group]
    set leaf_net [odb::dbNet_create $block clknet_read_leaf_${read_index}_$group]
    $leaf_net setSigType CLOCK
    set gx 0
    set gy 0
    foreach member $members {
      lassign $member x y clock_pin
      lappend old_nets [[$clock_pin getNet] getName]
      $clock_pin disconnect
      $clock_pin connect $leaf_net
      incr gx $x
      incr gy $y
    }
    $leaf_new setLocation [expr {$gx / [llength $members]}] [expr {$gy / [llength $members]}]
    $leaf_new setPlacementStatus PLACED
    [$leaf_new findITerm A] connect $branch_net
    [$leaf_new findITerm X] connect $leaf_net
  }
  utl::info FLW 976 [format "Sample buffer read clock: %d readers of %s port B moved from %d leaves to clkbuf_read_branch_%d on %s (%d groups)" \
    [llength $sinks] [$macro getName] [llength [lsort -unique $old_nets]] $read_index [$feed getName] $groups]
  incr read_index
}

estimate_parasitics -placement
foreach macro [$block getInsts] {
  if {[string match RM_IHPSG13_2P_* [[$macro getMaster] getName]]} {
    utl::info FLW 976 [format "Sample buffer read clock: %s B_CLK at %.3f ns" [$macro getName] \
      [get_property [get_pins "[$macro getName]/B_CLK"] arrival_max_rise]]
  }
}

# ============================================================================
# Buffers without loads
# ============================================================================

# A leaf buffer whose registers all went to other nets above drives
# nothing, and so do a few buffers that placement's repair left once the
# tie cells and the scan enable tree took their loads (four sg13g2_buf_1 in
# the clean-checkout run of 7fb8de8). Their nets get no routing, which the
# signal-layer figure fails as unread, and a clock buffer without loads
# still switches. Each buffer whose output has no load is deleted with its
# net, until none is left. Spare buffers are dont_touch and stay.
set removed_buffers 0
while {1} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      lappend idle [list $inst ""]
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      lappend idle [list $inst $net]
    }
  }
  if {[llength $idle] == 0} {
    break
  }
  foreach entry $idle {
    lassign $entry inst net
    utl::info FLW 963 "Buffers without loads: [$inst getName] ([[$inst getMaster] getName]) deleted"
    odb::dbInst_destroy $inst
    if {$net ne ""} {
      odb::dbNet_destroy $net
    }
    incr removed_buffers
  }
}
utl::info FLW 963 "Buffers without loads: $removed_buffers deleted"

estimate_parasitics -placement

# ============================================================================
# Clock fanout
# ============================================================================

# The tree builder gives the root buffer of a small tree up to 16 loads, over
# the kit's fanout limit of 8. Such a buffer is cloned, and each clone takes
# the loads on its own side, so the latency stays as built.
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net   [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads  [lsort -integer -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set size   [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set clone   [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone_$group]
    set clone_net [odb::dbNet_create $block [$net getName]_clone_$group]
    $clone_net setSigType [$net getSigType]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $clone_net
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    $clone setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $clone setPlacementStatus PLACED
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm X] connect $clone_net
  }
  utl::info FLW 962 [format "Clock fanout: %s with %d loads split over %d buffers" \
    [$inst getName] [llength $loads] $groups]
}

estimate_parasitics -placement

# ============================================================================
# Test clock taps
# ============================================================================

# In test_mode the sample and SPI registers take core_clk through their clock
# muxes. The tree builder hangs each mux input on a leaf of its macro tree,
# as if it were a register, so those registers land well away from the core
# registers. Each mux input is moved to the core tree net that brings the
# mean arrival of its registers closest to that of the core registers.

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Core tree nets with room for one more load under the fanout limit of 8
set tree_nets {}
set visited   [dict create]
set pending   [list [[$block findInst u_pad_core_clk] findITerm p2c]]
while {[llength $pending] > 0} {
  set pending [lassign $pending driver]
  set net [$driver getNet]
  if {$net == "NULL" || [dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend pending [$inst findITerm X]
    }
  }
  if {[$driver getInst] != [$block findInst u_pad_core_clk] && $loads < 8} {
    lappend tree_nets [list $net [$driver getInst]]
  }
}

# Registers behind each mux, found while both of its clocks propagate
set muxed [dict create]
set muxed_pins [dict create]
foreach clock {fe_clk spi_sck} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    continue
  }
  dict set muxed $clock [all_registers -clock $clock -clock_pins]
  foreach pin [dict get $muxed $clock] {
    dict set muxed_pins [get_full_name $pin] 1
  }
}
set core_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![dict exists $muxed_pins [get_full_name $pin]]} {
    lappend core_pins $pin
  }
}

# Arrivals as in test_mode, where core_clk alone reaches them
set_case_analysis 1 [get_ports test_mode]
set core_mean [mean_arrival $core_pins]

foreach {mux clock} {u_core/u_fe_clock_mux.u_mux fe_clk u_core/u_spi_clock_mux.u_mux spi_sck} {
  if {![dict exists $muxed $clock]} {
    continue
  }
  set mux_inst [$block findInst $mux]
  set tap      [$mux_inst findITerm A1]
  set old_net  [$tap getNet]
  set tap_time [pin_arrival $mux/A1]
  set late     [expr {[mean_arrival [dict get $muxed $clock]] - $core_mean}]
  set target   [expr {$tap_time - $late}]
  lassign [$mux_inst getLocation] mux_x mux_y

  # Candidates ranked by arrival, with about 1 ps for each um of wire to the
  # mux, then the eight best tried in place, since the tap's slew moves the
  # mux delay as well
  set ranked {}
  foreach entry $tree_nets {
    lassign $entry net driver
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - $mux_x) + abs($y - $mux_y)) / double($dbu)}]
    set arrival  [expr {[pin_arrival [$driver getName]/X] + 0.001 * $distance}]
    lappend ranked [list [expr {abs($arrival - $target)}] $net]
  }
  set best_net    $old_net
  set best_offset $late
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 7] {
    set net [lindex $candidate 1]
    $tap disconnect
    $tap connect $net
    estimate_parasitics -placement
    set offset [expr {[mean_arrival [dict get $muxed $clock]] - $core_mean}]
    if {abs($offset) < abs($best_offset)} {
      set best_offset $offset
      set best_net    $net
    }
  }
  $tap disconnect
  $tap connect $best_net
  estimate_parasitics -placement

  utl::info FLW 971 [format "Test clock: %s/A1 moved from %s to %s, %s registers from %.3f to %.3f ns after the core mean" \
    $mux [$old_net getName] [$best_net getName] $clock $late \
    [expr {[mean_arrival [dict get $muxed $clock]] - [mean_arrival $core_pins]}]]

  # A tap still early by more than 0.1 ns gets a buffer or delay cell in
  # front of the mux input, which only test_mode selects
  if {$best_offset < -0.1} {
    set best_cell ""
    set delay [sta::sta_to_db_inst [insert_buffer -load_pins [get_pins $mux/A1] \
      -buffer_cell sg13g2_buf_1 -buffer_name tap_delay_buffer -net_name tap_delay]]
    foreach cell {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
      $delay swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set offset [expr {[mean_arrival [dict get $muxed $clock]] - $core_mean}]
      if {abs($offset) < abs($best_offset)} {
        set best_offset $offset
        set best_cell   $cell
      }
    }
    if {$best_cell ne ""} {
      $delay swapMaster [[ord::get_db] findMaster $best_cell]
    } else {
      remove_buffers [list [$delay getName]]
    }
    estimate_parasitics -placement
    utl::info FLW 972 [format "Test clock: %s/A1 behind %s, %s registers %.3f ns after the core mean" \
      $mux [expr {$best_cell eq "" ? "no cell" : $best_cell}] $clock \
      [expr {[mean_arrival [dict get $muxed $clock]] - $core_mean}]]
  }
}

unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement

# ============================================================================
# Timing repair
# ============================================================================

# Setup and hold at both corners, then delay cells where hold repair
# stopped short of its margin
source [file join [file dirname $::env(POST_CTS_TCL)] hold_cells.tcl]
repair_timing_helper
hold_cells $::env(HOLD_SLACK_MARGIN) cts
estimate_parasitics -placement

# Legalize repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Repair buffers join the supplies
global_connect

foreach corner {slow fast} {
  utl::info FLW 970 [format "Clock tree: %s corner setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
    $corner \
    [sta::worst_slack -max -corner $corner] \
    [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
