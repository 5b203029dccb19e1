# ----------------------------------------------------------------------------
# eco_extract.tcl  Extraction of a routed database for an ECO session
# ----------------------------------------------------------------------------

# Loads ECO_ODB of the flow variant and writes its nominal extraction to
# ECO_SPEF. Run in a session of its own: see eco_cells.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) $::env(ECO_SDC)
source [file join [file dirname [info script]] eco_cells.tcl]
file mkdir [file dirname $::env(ECO_SPEF)]
eco_extract $::env(ECO_SPEF)
