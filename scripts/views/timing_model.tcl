# ----------------------------------------------------------------------------
# timing_model.tcl  Liberty model of the chip at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] read_mode.tcl]

foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)

# write_timing_model adds the board's driving cell into every input arc,
# so the model is written from the functional constraints without it
rename set_driving_cell {}
proc set_driving_cell {args} {}

read_mode_constraints $::env(VIEWS_SDC) func $::env(VIEWS_CORNER) $::env(VIEWS_ROLE)
read_corner_parasitics $::env(VIEWS_SPEF)

write_timing_model -library_name lualaba_chip_$::env(VIEWS_CORNER) -cell_name lualaba_chip $::env(VIEWS_OUTPUT)
