# ----------------------------------------------------------------------------
# selftest_layers.tcl  TopMetal1 wiring planted on a signal net
# ----------------------------------------------------------------------------

# FIGURES_FAULT is one of
#   segment  a 10 um TopMetal1 segment appended to the net's routing
#   via      a Metal5 to TopMetal1 via appended to the net's routing
#   special  a 10 um TopMetal1 special wire added to the net

read_db $::env(FIGURES_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]
set layer [$tech findLayer TopMetal1]

# First routed signal net and the first point of its routing
set net NULL
foreach candidate [$block getNets] {
  if {[$candidate getSigType] eq "SIGNAL" && [$candidate getWire] ne "NULL"} {
    set net $candidate
    break
  }
}
if {$net eq "NULL"} {
  error "no routed signal net"
}
set decoder [odb::dbWireDecoder]
$decoder begin [$net getWire]
while {[set opcode [$decoder next]] != $odb::dbWireDecoder_POINT} {
  if {$opcode == $odb::dbWireDecoder_END_DECODE} {
    error "[$net getName] has routing without a point"
  }
}
lassign [$decoder getPoint] x y
set length [expr {10 * $dbu}]

switch $::env(FIGURES_FAULT) {
  segment {
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + $length}] $y
    $encoder end
  }
  via {
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath [$tech findLayer Metal5] ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia [$tech findVia TopVia1EWNS]
    $encoder end
  }
  special {
    set width [$layer getWidth]
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $layer $x $y [expr {$x + $length}] [expr {$y + $width}] NONE
  }
  default {
    error "unknown fault $::env(FIGURES_FAULT)"
  }
}
puts [format "planted the %s fault at (%.3f, %.3f) on %s" $::env(FIGURES_FAULT) \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$net getName]]

write_db $::env(FIGURES_DOCTORED)
