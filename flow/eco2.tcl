# ----------------------------------------------------------------------------
# eco2.tcl  Timing repair of the second ECO round, on its own extraction
# ----------------------------------------------------------------------------

# The first ECO (eco.tcl) repaired on the final report's extraction, read
# for both corners, and its new nets had no parasitics at all, so long new
# nets looked ideal: its layout missed setup by 1.6 ns and the slew and
# capacitance limits on 173 pins at sign-off. This round extracts the
# layout of eco2_layout.tcl in the session, scales the capacitance to the
# slow and fast corners, and gives every net that the repair touches the
# router's estimate. Reset pins that miss removal get a delay cell.
#
# Run in the second round's variant; writes its 6_1_repaired.odb and the
# changed nets, which eco2_route.tcl routes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_layout.odb 6_1_layout.sdc
source [file join [file dirname [info script]] layer_reserves.tcl]
source [file join [file dirname [info script]] eco_cells.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $::env(ECO_RESULTS)

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# The extraction of eco_extract.tcl, with placement as the source of
# estimates: the resizer keeps each net's extracted parasitics until it
# changes the net, and estimates a changed or new net from its Steiner
# tree. (Estimating the global route and reading the extraction over it
# stopped repair_design with EST-0104; the detailed route as the source
# stopped it with RSZ-0074, a global route that missed a pin.)
eco_read_spef $::env(ECO_RESULTS)/eco2_before.spef
est::set_parasitics_src placement
report_slack "2 repair, before"

# ============================================================================
# Memory BIST pins
# ============================================================================

# The state memories' typical view limits A_BIST_DIN and A_BIST_BM to
# 0.476 ns, the fast view to 0.38 ns, and the flow loads only the slow and
# fast views (the timer takes no pin limit from set_max_transition). The
# repair below therefore keeps a 25% slew margin, so that the fast edge
# stays under 0.29 ns and the typical one under the typical limit.
set macros [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13*"]
if {[llength $macros] != 9} {
  utl::error FLW 981 "ECO 2: [llength $macros] memories found, not 9"
}

# ============================================================================
# Repair
# ============================================================================

set before [eco_snapshot]

repair_design -slew_margin 25 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# ----------------------------------------------------------------------------
# Removal
# ----------------------------------------------------------------------------
# repair_timing mends data hold only. An asynchronous reset pin that
# misses removal at the fast corner gets a delay cell in front of it.
set removal_cells 0
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 200 -slack_max 0.05] {
  if {$path eq ""} {
    continue
  }
  set pin [get_property $path endpoint]
  if {![regexp {/(RESET_B|SET_B)$} [get_full_name $pin]]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set name "eco2_removal_delay_$removal_cells"
  eco_buffer sg13g2_dlygate4sd3_1 $name SIGNAL [list $iterm] [eco_location [list $iterm]]
  utl::info FLW 975 [format "ECO 2: removal at %s, slack %.3f ns, gets %s" \
    [get_full_name $pin] [get_property $path slack] $name]
  incr removal_cells
}
utl::info FLW 976 "ECO 2: $removal_cells delay cells ahead of reset pins"

set changed [eco_legalise $before]
set channel [open $::env(ECO_RESULTS)/eco2_changed_nets.txt w]
puts $channel [join $changed "\n"]
close $channel
utl::info FLW 979 "ECO 2: [llength $changed] changed nets written for eco2_route.tcl"

write_db  $::env(ECO_RESULTS)/6_1_repaired.odb
write_sdc $::env(ECO_RESULTS)/6_1_repaired.sdc
