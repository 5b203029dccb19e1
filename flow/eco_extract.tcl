# ----------------------------------------------------------------------------
# eco_extract.tcl  Extraction of an ECO round's input
# ----------------------------------------------------------------------------

# Writes the nominal extraction of eco_<round>_in.odb. Run in a session of
# its own: see eco_cells.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
load_design eco_${round}_in.odb eco_${round}_in.sdc
source [file join [file dirname [info script]] eco_cells.tcl]
eco_extract $::env(RESULTS_DIR)/eco_${round}.spef
