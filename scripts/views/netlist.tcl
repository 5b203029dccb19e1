# ----------------------------------------------------------------------------
# netlist.tcl  Final netlist with and without supply pins
# ----------------------------------------------------------------------------

read_db $::env(VIEWS_ODB)

# Fill, pad fillers, corners and bond pads are layout only. Antenna diodes
# stay, since they are devices that LVS must find.
set layout_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER PAD_SPACER COVER}} {
      lappend layout_only [$master getName]
    }
  }
}

write_verilog -remove_cells $layout_only $::env(VIEWS_NETLIST)
write_verilog -remove_cells $layout_only -include_pwr_gnd $::env(VIEWS_POWER_NETLIST)
