# ----------------------------------------------------------------------------
# mode_sdc.tcl  Flat SDC of one mode on the final layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] read_mode.tcl]

foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)

read_mode_constraints $::env(VIEWS_SDC) $::env(VIEWS_MODE) $::env(VIEWS_CORNER) $::env(VIEWS_ROLE)
write_sdc -no_timestamp -digits 4 $::env(VIEWS_OUTPUT)
