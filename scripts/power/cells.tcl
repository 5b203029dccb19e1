# ----------------------------------------------------------------------------
# cells.tcl  Instance and connection lists of one database
# ----------------------------------------------------------------------------

read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Instances: name, master, master type, area in um2
set out [open $::env(POWER_CELLS) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  puts $out [join [list [$inst getName] [$master getName] [$master getType] $area] \t]
}
close $out

# Connections: net, instance, pin, direction
if {[info exists ::env(POWER_PINS)]} {
  set out [open $::env(POWER_PINS) w]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      puts $out [join [list [$net getName] [[$iterm getInst] getName] [$mterm getName] [$mterm getIoType]] \t]
    }
    foreach bterm [$net getBTerms] {
      puts $out [join [list [$net getName] PORT [$bterm getName] [$bterm getIoType]] \t]
    }
  }
  close $out
}
