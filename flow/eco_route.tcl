# ----------------------------------------------------------------------------
# eco_route.tcl  Routing of an ECO round's changed nets
# ----------------------------------------------------------------------------

# Loads the repaired database of round ECO_ROUND, reroutes the nets that its
# repair named, then antennas and fill, and writes the next round's input.
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
load_design eco_${round}_repaired.odb eco_${round}_repaired.sdc
source [file join [file dirname [info script]] layer_reserves.tcl]
source [file join [file dirname [info script]] eco_cells.tcl]

set channel [open $::env(RESULTS_DIR)/eco_${round}_changed_nets.txt]
set changed [split [string trim [read $channel]] "\n"]
close $channel

eco_route $changed eco${round}

set next [expr {$round + 1}]
write_db  $::env(RESULTS_DIR)/eco_${next}_in.odb
write_sdc $::env(RESULTS_DIR)/eco_${next}_in.sdc
