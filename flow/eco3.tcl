# ----------------------------------------------------------------------------
# eco3.tcl  Third ECO round: the misses of the second round's sign-off run
# ----------------------------------------------------------------------------

# The whole sign-off run of the second round left setup at -1.281 ns on
# the register file's read path, where a nand4_1 drives 0.34 pF over
# 360 um (the second round's setup repair had removed buffers on the
# changed nets' estimates), slew at the state memories' A_BIST_BM pins,
# which tie cells drive from up to 600 um away, and hold at an SRAM's A_DIN
# at the slow corner (-0.03 ns). This round repairs on the second round's
# own extraction without removing buffers, with a 0.08 ns hold margin, and
# moves tie cells beside their loads.
#
# Run in the second round's variant (load_design reads its final
# database); writes the repaired database of ECO_RESULTS and the changed
# nets, which eco_route.tcl routes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
source [file join [file dirname [info script]] layer_reserves.tcl]
source [file join [file dirname [info script]] eco_cells.tcl]
file mkdir $::env(ECO_RESULTS)

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# The extraction of eco_extract.tcl; changed and new nets are estimated
# from their Steiner trees (see eco2.tcl)
eco_read_spef $::env(ECO_RESULTS)/eco3_before.spef
est::set_parasitics_src placement
report_slack "3 repair, before"

set before [eco_snapshot]

repair_design -slew_margin 25 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.08 -verbose
repair_design -slew_margin 25 -cap_margin 10 -verbose
report_slack "3 repair, after (changed nets estimated)"

# Cells made in the database come after the repairs (EST-0104)
eco_tie_cells

set changed [eco_legalise_nets $before]
set channel [open $::env(ECO_RESULTS)/eco3_changed_nets.txt w]
puts $channel [join $changed "\n"]
close $channel
utl::info FLW 979 "ECO 3: [llength $changed] changed nets written for eco_route.tcl"

write_db  $::env(ECO_RESULTS)/6_1_repaired.odb
write_sdc $::env(ECO_RESULTS)/6_1_repaired.sdc
