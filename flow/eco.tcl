# ----------------------------------------------------------------------------
# eco.tcl  ECO round: repair on the layout's own extraction
# ----------------------------------------------------------------------------

# Round ECO_ROUND loads eco_<round>_in.odb of the ECO variant with the
# extraction that eco_extract.tcl wrote of it, judges it, and either stops
# (decision "clean" or "stop") or repairs and writes eco_<round>_repaired.odb
# and the changed nets, which eco_route.tcl routes into the next round's
# input. The decision goes to eco_<round>.decision for the make rule.
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
load_design eco_${round}_in.odb eco_${round}_in.sdc
source [file join [file dirname [info script]] layer_reserves.tcl]
source [file join [file dirname [info script]] eco_cells.tcl]
source [file join [file dirname [info script]] hold_cells.tcl]
source [file join [file dirname [info script]] rebuffer_chains.tcl]

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# The repairs use neither the pad cells (DONT_USE_CELLS, as in every other
# stage) nor sg13g2_buf_1. A new buffer's net is estimated from its Steiner
# tree, which crosses the SRAMs; routed round them, such a net can carry
# several times its estimate. In trial x13's ECO, round 1's repair_design
# split a reset net beside the sample buffer stack with an sg13g2_buf_1
# whose eighth load stood across the stack: routed, it drove 0.694 pF at a
# 4.37 ns slew, and round 2's input missed recovery and the test_mode
# budget by 3.052 and 2.704 ns at u_sample_reader dout_pins[23].
set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_buf_1]

# Placement as the source of estimates: the resizer keeps each net's
# extracted parasitics until it changes the net, and estimates a changed or
# new net from its Steiner tree. Estimating the global route and reading the
# extraction over it stopped repair_design with EST-0104; the detailed route
# as the source stopped it with RSZ-0074.
eco_read_spef $results/eco_${round}.spef
est::set_parasitics_src placement
set split_nets [eco_split_nets $results/eco_${round}.spef]
if {[llength $split_nets] > 0} {
  utl::warn FLW 989 "ECO round $round: [llength $split_nets] nets with split extraction: [join [lrange $split_nets 0 9] {, }]"
}

# ============================================================================
# Judge the round's input
# ============================================================================

# The violation counts crash (SIGSEGV in CheckFanouts) unless
# report_check_types has run first, which report_slack does
report_slack "round $round, before"
set figures [eco_figures]
set channel [open $results/eco_${round}.figures w]
puts $channel $figures
close $channel
utl::info FLW 985 "ECO round $round: setup [dict get $figures setup] ns, hold [dict get $figures hold] ns,\
 [dict get $figures slew] slew, [dict get $figures capacitance] capacitance, [dict get $figures fanout] fanout pins;\
 output pads' bond pins [dict get $figures slew_pads] slew, [dict get $figures capacitance_pads] capacitance"

# Repair goes on while a slack is under its target or an electrical miss is
# left, and the last round gained. The target of 45 ps keeps the 40 ps of
# setup and hold that release 1.2 holds at sign-off: in release 1.1 this
# judgement and the sign-off read the same worst setup (+0.005 ns).
set slack_target 0.045
# A round judged again after the antenna diodes (flow.mk) repairs what the
# diodes' routing cost, without the test of gain against the round before,
# and may take one round past ECO_ROUNDS for it
set rejudge [expr {[info exists ::env(ECO_REJUDGE)] && $::env(ECO_REJUDGE)}]
set decision repair
if {[dict get $figures setup] >= $slack_target && [dict get $figures hold] >= $slack_target &&
    [dict get $figures slew] == 0 &&
    [dict get $figures capacitance] == 0 && [dict get $figures fanout] == 0} {
  set decision clean
} elseif {$round > $::env(ECO_ROUNDS) && !$rejudge} {
  set decision stop
} elseif {$round > 1 && !$rejudge} {
  set channel [open $results/eco_[expr {$round - 1}].figures]
  set previous [read $channel]
  close $channel
  if {![eco_gained $previous $figures $slack_target]} {
    set decision stop
  }
}
# A split extraction is rerouted in a round of its own, without the
# timing repairs when these are done
set split_only 0
if {$decision ne "repair" && [llength $split_nets] > 0 && $round <= $::env(ECO_ROUNDS)} {
  set decision repair
  set split_only 1
} elseif {$decision ne "repair" && [llength $split_nets] > 0} {
  utl::warn FLW 989 "ECO round $round: no round left; the layout keeps [llength $split_nets] nets with split extraction"
}
utl::info FLW 986 "ECO round $round: $decision"
# A round that does not repair ends the session here; return would stop
# the script with an error, since ORFS does not source it from a proc
if {$decision ne "repair"} {
  set channel [open $results/eco_${round}.decision w]
  puts $channel $decision
  close $channel
  exit 0
}

set before [eco_snapshot]

if {!$split_only} {
  # Endpoints that miss hold on the extraction get delay cells of their own
  # before any repair, while every net still has its extracted parasitics.
  # In the clean-checkout run of 7fb8de8, repair_timing -hold read the third
  # round's one miss (u_queue held[175], -0.006 ns at the fast corner) as
  # mended on its estimates without touching that pin's net, and the
  # extraction after the round's routing read -0.007 ns again; the ECO then
  # stopped with it. The margin is the round's 45 ps target plus 5 ps: in
  # the clean-checkout run of 7534514 the code store's g_dout[2]
  # dout_word[60] read +0.042 to +0.044 ns from round 5 on, repair_timing
  # estimated it at +0.081 ns each round, and the extraction read it back.
  hold_cells 0.05 eco${round}_extracted

  # ============================================================================
  # Timing and electrical repair
  # ============================================================================

  # A 25% slew margin at the slow corner keeps the SRAM inputs under their
  # typical (0.476 ns) and fast (0.38 ns) limits, which the flow does not
  # load. Setup repair removes no buffer: on the changed nets' estimates it
  # took out buffers that the extraction then needed. The hold margin of
  # 0.08 ns covers the SRAM inputs' hold at the slow corner and the rerouting
  # of the changed nets.
  # A session run again after a crash (flow.mk, ECO_SKIP_RESIZER) leaves
  # out the resizer's repairs, where the crashes came; the delay cells
  # below and the layout fixes still run
  if {[info exists ::env(ECO_SKIP_RESIZER)] && $::env(ECO_SKIP_RESIZER)} {
    utl::warn FLW 992 "ECO round $round: no resizer repair in this session"
  } else {
    repair_design -slew_margin 25 -cap_margin 10 -verbose
    # The nets of the instances on each path under the setup margin lose
    # their routed wires first, and are routed again with the changed nets.
    # The resizer rebuffers and resizes a routed net through the global
    # router's data, which stopped the session on SIGSEGV
    # (GlobalRouter::getPinGridPositions, GlobalRouter::addDirtyNet) in
    # round 4 of the clean-checkout run of fb0976e; with the 14 wires of
    # those paths' nets removed, the same session repaired them (estimated
    # +0.055 ns). The nets keep their extracted parasitics until the
    # resizer changes them.
    set unwired [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max 0.05] {
      foreach point [get_property $path points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL" || $iterm eq ""} {
          continue
        }
        foreach other [[$iterm getInst] getITerms] {
          set net [$other getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            dict set unwired [$net getName] $net
          }
        }
      }
    }
    dict for {name net} $unwired {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 993 "ECO round $round: [dict size $unwired] nets of the paths under the setup margin unrouted before the setup repair"
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose
    # Chains of rebuffer cells that this round strung are taken out again
    remove_rebuffer_chains "ECO round $round" 4 $before
    repair_timing -hold -hold_margin 0.08 -verbose
    repair_design -slew_margin 25 -cap_margin 10 -verbose
  }

  # repair_timing can leave a few hold endpoints (RSZ-0064), and mends data
  # pins only; each of those, and each reset pin that misses removal, gets
  # delay cells of its own
  hold_cells 0.08 eco${round}
  report_slack "round $round, after repair (changed nets estimated)"

  # ============================================================================
  # Layout fixes
  # ============================================================================

  # Cells made in the database come after the repairs (EST-0104)
  if {$round == 1} {
    set strip_cells [eco_well_strip]
    foreach name $strip_cells {
      dict set before $name moved
    }
  }
  # Clock nets whose extracted slew is over 0.15 ns, each round: in the
  # clean-checkout run of 7fb8de8 the first round's routing took a level-6
  # net of the core_clk register tree from 108 to 280 ps at the typical
  # corner at u_sample_reader pass[98], and the clock check failed on it.
  # Later rounds name their repeaters after the round.
  if {$round == 1} {
    eco_clock_repeaters 0.15
  } else {
    eco_clock_repeaters 0.15 eco${round}_clock_repeater
  }
  # Signal nets whose extracted slew or load the resizer's estimate does not
  # see, with the margins of repair_design above (slew 25%, capacitance 10%);
  # each round, since a rerouted net can detour anew
  eco_signal_repeaters 0.75 0.9 $round
  eco_tie_cells $round

}

# ============================================================================
# Legalise and write
# ============================================================================

set changed [eco_legalise_nets $before]
if {[info exists unwired]} {
  foreach name [dict keys $unwired] {
    if {[$block findNet $name] ne "NULL" && $name ni $changed} {
      lappend changed $name
    }
  }
}
foreach name $split_nets {
  if {$name ni $changed} {
    lappend changed $name
  }
}
set channel [open $results/eco_${round}_changed_nets.txt w]
puts $channel [join $changed "\n"]
close $channel
utl::info FLW 979 "ECO round $round: [llength $changed] changed nets for eco_route.tcl"

write_db  $results/eco_${round}_repaired.odb
write_sdc $results/eco_${round}_repaired.sdc

set channel [open $results/eco_${round}.decision w]
puts $channel $decision
close $channel
