# ----------------------------------------------------------------------------
# write_netlist.tcl  Netlist of a database without physical-only cells
# ----------------------------------------------------------------------------

read_db $::env(GATE_ODB)

# Physical-only masters, as the flow's final netlist leaves them out
set physical_types {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*}
set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    foreach pattern $physical_types {
      if {[string match $pattern [$master getType]]} {
        set signal_pins 0
      }
    }
    if {$signal_pins == 0} {
      lappend removed [$master getName]
    }
  }
}

write_verilog -remove_cells $removed $::env(GATE_VERILOG)
