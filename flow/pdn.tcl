# ----------------------------------------------------------------------------
# pdn.tcl  Core ring, TopMetal mesh and SRAM grids
# ----------------------------------------------------------------------------

# Sized for about 100 mW at 1.2 V (83 mA a rail): 31,000 cells with 6,000
# flops at 118 MHz, ten SRAMs at one access a cycle, and the clock tree.
# The mesh at 6 um every 75.6 um is about 0.26 ohm a square over both
# TopMetal layers and drops about 2 mV at the core centre. The ring
# carries up to a quarter of a side's current for up to 1,000 um from the
# nearest supply pad, about 3 mV at 15 um. The rest of the 3% (36 mV)
# is left to the via stacks, the pads and the cells' own rails.

# Global connections
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring and mesh. The ring is strapped to every pad, since the pads'
# own VDD and VSS rails run through the whole pad ring by abutment and
# bring the seven supply pads' current to each strap.
define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 15.0 -spacings 5.0 \
  -core_offsets 4.5 -connect_to_pads

# The rails end at the core edge and take their supply from the TopMetal1
# stripes. Rails carried on to the ring put a via stack up to TopMetal1 in
# every row, which left the pad clearance almost no upright track for the
# pad nets that must pass the turned state memories.
add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM masters
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}

# Upright SRAMs have their supply pins upright on Metal4. Metal5 stripes
# cross them and reach the mesh through TopVia1.
define_pdn_grid -macro -name sram_upright -voltage_domains CORE -cells $sram_masters \
  -orient {R0 MX MY R180} -grid_over_boundary -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid sram_upright -layer Metal5 -width 1.6 -pitch 24.0 -offset 6.0

add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

# The turned state memories have their supply pins across, parallel to
# Metal5, so upright TopMetal1 stripes cross them through via stacks.
define_pdn_grid -macro -name sram_turned -voltage_domains CORE -cells $sram_masters \
  -orient {R90 R270 MXR90 MYR90} -grid_over_boundary -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid sram_turned -layer TopMetal1 -width 2.2 -pitch 22.8 -offset 6.0

add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_turned -layers {TopMetal1 TopMetal2}
