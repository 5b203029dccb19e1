# ----------------------------------------------------------------------------
# layer_reserves.tcl  Global-route layers and reserves in a new session
# ----------------------------------------------------------------------------

# The stock global route reads these through pre_global_route.tcl. A
# session that loads a global-routed database starts with the router's
# defaults, so every later stage reads them again. Without them the
# repair's incremental routes left Metal4 and Metal5 and crowded Metal2
# and Metal3.
source $::env(FASTROUTE_TCL)

# Metal2 keeps half its tracks from the router. At 0.65 the whole new
# route after the repair sent lane 0's clock nets up to 4.6 mm round the
# sample buffer stack; at 0.5 they took at most 2.0 mm, the stage ended at
# -0.691 ns of setup and -0.038 ns of hold against -1.020 and -0.960 ns,
# and the detailed route still ended with no violation (x8 and x13,
# release 1.3 run record, Section 5).
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Metal5 over the turned state memories carries their supply via stacks
# every 22.8 um, and one column of them left no horizontal track, so no
# signal can cross those macros. The router was given them as free and
# planned the fe pads' nets and some detours across them, which overflowed
# after repair. They are closed to it, so it plans round them from the start.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    set box  [$inst getBBox]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set_global_routing_region_adjustment \
      [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
            [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]] \
      -layer Metal5 -adjustment 1.0
  }
}
