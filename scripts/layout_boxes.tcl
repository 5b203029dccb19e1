# ----------------------------------------------------------------------------
# layout_boxes.tcl  Instance boxes of a database for the layout picture
# ----------------------------------------------------------------------------
# openroad -exit -no_init scripts/layout_boxes.tcl with LAYOUT_ODB and LAYOUT_BOXES set

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# Kind by master class: macros, pads, then the core cells
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [$master getType]
  if {[string match "PAD*" $class] || $class eq "COVER" || $class eq "RING"} {
    set kind pad
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[string match "*fill*" [$master getName]] || [string match "*tap*" [$master getName]]} {
    continue
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
