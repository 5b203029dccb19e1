# ----------------------------------------------------------------------------
# eco_route.tcl  Routing of an ECO round's changed nets
# ----------------------------------------------------------------------------

# Loads the repaired database of the round ECO_TAG and reroutes the nets
# that its repair named, then antennas and fill; writes 6_1_fill.odb of the
# variant.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_repaired.odb 6_1_repaired.sdc
source [file join [file dirname [info script]] layer_reserves.tcl]
source [file join [file dirname [info script]] eco_cells.tcl]

set channel [open $::env(ECO_RESULTS)/$::env(ECO_TAG)_changed_nets.txt]
set changed [split [string trim [read $channel]] "\n"]
close $channel

eco_route $changed $::env(ECO_TAG)

write_db  $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
