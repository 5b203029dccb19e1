# ----------------------------------------------------------------------------
# pre_global_route.tcl  Routing capacity by layer for global routing
# ----------------------------------------------------------------------------

# Larger reserves on Metal2 and Metal3 keep room for pin access and push long
# wires up to Metal4 and Metal5, which shortens detailed routing. They are set
# here and not in the floorplan, because the placer would read them too and
# inflate its cells.
source [file join [file dirname [info script]] layer_reserves.tcl]

# ============================================================================
# Antenna diodes at the SRAMs
# ============================================================================

# The SRAM abstracts carry no antenna areas, so the router and check_antennas
# cannot see a long net that charges a gate inside a macro, or one that a
# macro output drives with no diffusion counted at its end. A diode goes
# beside each macro input and beside each gate that a macro output drives.
# A macro input held by a tie cell is left out, since the tie's own output
# diffusion sits at the end of that short net (1,231 of the 3,902 diodes in
# release 1.0).
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc add_diode {block diode net iterm} {
  lassign [$iterm getAvgXY] found x y
  set name "sram_diode_$::sram_diode_count"
  incr ::sram_diode_count
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set ::sram_diode_count 0
set tied 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      if {[tie_driven $net]} {
        incr tied
        continue
      }
      add_diode $block $diode $net $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          add_diode $block $diode $net $sink
        }
      }
    }
  }
}
utl::info FLW 950 "SRAM antenna diodes: $::sram_diode_count, $tied tied macro inputs without one"

global_connect
detailed_placement
check_placement -verbose
