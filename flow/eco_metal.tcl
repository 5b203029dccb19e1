# ----------------------------------------------------------------------------
# eco_metal.tcl  Metal-only ECO: spare cells rewired by a patch
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_metal_in.odb eco_metal_in.sdc
source [file join [file dirname [info script]] layer_reserves.tcl]
source [file join [file dirname [info script]] eco_cells.tcl]

set ::metal_block    [ord::get_db_block]
set ::metal_spares   $::env(ECO_METAL_SPARES)
set ::metal_patched  [dict create]
set ::metal_claimed  {}

# ============================================================================
# Patch commands
# ============================================================================

# A patch is a Tcl file that uses only these commands. Pins are named
# INSTANCE/PIN, nets by name. A spare is an instance whose name matches
# ECO_METAL_SPARES and whose master is no tie cell; it is free while every
# input is on a tie cell's net and no output drives a load.

proc metal_iterm {pin} {
  set slash [string last / $pin]
  set inst [$::metal_block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$slash < 1 || $inst eq "NULL"} {
    utl::error FLW 933 "ECO metal: no instance for pin $pin; a new cell is a cell change"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
    utl::error FLW 933 "ECO metal: [$inst getName] ([[$inst getMaster] getName]) has no signal pin $pin"
  }
  return $iterm
}

proc metal_is_tie {inst} {
  return [expr {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}}]
}

proc metal_is_spare {inst} {
  return [expr {[string match $::metal_spares [$inst getName]] && ![metal_is_tie $inst]}]
}

# Empty when the spare is free, else the first pin that is in use. A
# spare flop's clock pin stays on the clock tree, so a clock net does not
# count as use.
proc metal_spare_use {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![metal_is_tie [$driver getInst]] || [llength [$net getBTerms]] > 0} {
        return "[[$iterm getMTerm] getName] on [$net getName]"
      }
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return "[[$iterm getMTerm] getName] drives [$net getName]"
    }
  }
  return ""
}

# A spare is claimed by the first edit on one of its pins
proc metal_claim {inst} {
  if {![metal_is_spare $inst] || [$inst getName] in $::metal_claimed} {
    return
  }
  set use [metal_spare_use $inst]
  if {$use ne ""} {
    utl::error FLW 934 "ECO metal: spare [$inst getName] is in use ($use); another spare or a new cell is needed"
  }
  lappend ::metal_claimed [$inst getName]
}

# Nearest free spare whose master matches kind, to a pin
proc metal_spare {kind near} {
  lassign [[metal_iterm $near] getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach inst [$::metal_block getInsts] {
    if {![metal_is_spare $inst] || ![string match $kind [[$inst getMaster] getName]] ||
        [$inst getName] in $::metal_claimed || [metal_spare_use $inst] ne ""} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 935 "ECO metal: no free spare of $kind; the patch needs a new cell"
  }
  set dbu [$::metal_block getDbUnitsPerMicron]
  utl::info FLW 936 [format "ECO metal: spare %s (%s), %.1f um from %s" [$best getName] \
    [[$best getMaster] getName] [expr {$best_distance / double($dbu)}] $near]
  return [$best getName]
}

proc metal_net {pin} {
  set net [[metal_iterm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 937 "ECO metal: pin $pin is on no net"
  }
  return [$net getName]
}

# Output pin of the cell that drives a net
proc metal_driver {net_name} {
  set net [$::metal_block findNet $net_name]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    utl::error FLW 937 "ECO metal: net $net_name has no cell driver"
  }
  set iterm [$net getFirstOutput]
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc metal_new_net {name} {
  if {[$::metal_block findNet $name] ne "NULL"} {
    utl::error FLW 937 "ECO metal: net $name exists already"
  }
  set net [odb::dbNet_create $::metal_block $name]
  $net setSigType SIGNAL
  dict set ::metal_patched $name 1
  return $name
}

# Moves a pin onto a net, off the net that it was on. Do-not-touch marks
# of the cell and both nets are lifted for the edit and set again.
proc metal_connect {pin net_name} {
  set iterm [metal_iterm $pin]
  set inst  [$iterm getInst]
  set net   [$::metal_block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial]} {
    utl::error FLW 937 "ECO metal: no signal net $net_name for $pin"
  }
  metal_claim $inst
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $net $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    dict set ::metal_patched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::metal_patched $net_name 1
  foreach object $held {
    $object setDoNotTouch 1
  }
  utl::info FLW 938 "ECO metal: $pin from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
}

# ============================================================================
# Checks of cells and connections
# ============================================================================

proc metal_cells {} {
  set cells [dict create]
  foreach inst [$::metal_block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                         [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

proc metal_connections {} {
  set nets [dict create]
  foreach net [$::metal_block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Every cell, fill included, has its master, place, orientation and status
# of the start
proc metal_check_cells {before stage} {
  set after [metal_cells]
  set added   [llength [dict keys [dict remove $after {*}[dict keys $before]]]]
  set removed [llength [dict keys [dict remove $before {*}[dict keys $after]]]]
  set changed 0
  set first ""
  dict for {name signature} $before {
    if {[dict exists $after $name] && [dict get $after $name] ne $signature} {
      incr changed
      if {$first eq ""} {
        set first "$name from $signature to [dict get $after $name]"
      }
    }
  }
  utl::info FLW 939 "ECO metal $stage: cells added $added, removed $removed, moved or changed $changed"
  if {$added + $removed + $changed > 0} {
    utl::error FLW 924 "ECO metal $stage: the cells changed ([expr {$first ne "" ? $first : "cells added or removed"}]); a metal-only ECO keeps them"
  }
}

# Nets whose pins changed must be the patched ones; returns them
proc metal_check_nets {before stage} {
  set after [metal_connections]
  set changed {}
  set unlisted {}
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    lappend changed $name
    if {![dict exists $::metal_patched $name]} {
      lappend unlisted $name
    }
  }
  set lost [dict keys [dict remove $before {*}[dict keys $after]]]
  utl::info FLW 925 "ECO metal $stage: [llength $changed] nets changed their pins, [dict size $::metal_patched] patched"
  if {[llength $unlisted] > 0 || [llength $lost] > 0} {
    utl::error FLW 926 "ECO metal $stage: nets changed outside the patch: [lrange [concat $unlisted $lost] 0 4]"
  }
  return $changed
}

# One driver at most on every patched net, and one wherever it has a load
proc metal_check_drivers {} {
  foreach name [dict keys $::metal_patched] {
    set net [$::metal_block findNet $name]
    set drivers 0
    set loads 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      } else {
        incr loads
      }
    }
    foreach iterm [$net getITerms] {
      set io [[$iterm getMTerm] getIoType]
      if {$io eq "OUTPUT"} {
        incr drivers
      } elseif {$io eq "INPUT"} {
        incr loads
      }
    }
    if {$drivers > 1 || ($loads > 0 && $drivers == 0)} {
      utl::error FLW 927 "ECO metal: net $name has $drivers drivers and $loads loads after the patch"
    }
  }
}

# Size of a net's wire encoding (entries and opcodes), to count the nets
# whose wiring the router changed
proc metal_wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return [list [$wire length] [$wire count]]
}

proc metal_wires {} {
  set wires [dict create]
  foreach net [$::metal_block getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set wires [$net getName] [metal_wire_signature $net]
    }
  }
  return $wires
}

# ============================================================================
# Patch
# ============================================================================

set cells_before [metal_cells]
set nets_before  [metal_connections]
set wires_before [metal_wires]
set open_before  [eco_nets_without_wires]
utl::info FLW 928 "ECO metal: patch $::env(ECO_METAL_PATCH), [dict size $cells_before] cells, [llength $open_before] nets without wires"

global_route -start_incremental
source $::env(ECO_METAL_PATCH)

metal_check_cells $cells_before "after the patch"
set changed [metal_check_nets $nets_before "after the patch"]
if {[llength $changed] == 0} {
  utl::error FLW 929 "ECO metal: the patch changed no connection"
}
metal_check_drivers

foreach name $changed {
  set wire [[$::metal_block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# ============================================================================
# Routing
# ============================================================================

# The fill leaves the database for the route and comes back after it at
# the same sites. With it in, about 150,000 decaps whose Metal1 covers most
# of their sites, the router's first pass over the die took 14 minutes on
# four threads on a 1.2 exploration layout and its markers fell from 202
# to 184 in the next pass. The router's own check then runs with the fill
# back in, and a marker there fails the stage.
set fill_masters [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
set held_fill {}
foreach inst [$::metal_block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $fill_masters} {
    lappend held_fill [list [$inst getName] $master [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
utl::info FLW 904 "ECO metal: [llength $held_fill] fill and decap cells held out of the route"

# No diode can be added, so an antenna miss fails the stage
detailed_route -output_drc $::env(REPORTS_DIR)/8_eco_metal_drc.rpt -verbose 1

foreach cell $held_fill {
  lassign $cell name master location orient status
  set inst [odb::dbInst_create $::metal_block $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 905 "ECO metal: fill cell $name could not be placed again"
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
}
global_connect

# The router's check over the core with the fill in
set core [$::metal_block getCoreArea]
drt::check_drc -box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
    -output_file $::env(REPORTS_DIR)/8_eco_metal_check.rpt -marker_name eco_metal_check
set markers 0
set pending [list [$::metal_block findMarkerCategory eco_metal_check]]
while {[llength $pending] > 0} {
  set pending [lassign $pending top]
  incr markers [llength [$top getMarkers]]
  lappend pending {*}[$top getMarkerCategories]
}
odb::dbMarkerCategory_destroy [$::metal_block findMarkerCategory eco_metal_check]
utl::info FLW 906 "ECO metal: router check with the fill back in, $markers markers"
if {$markers > 0} {
  utl::error FLW 907 "ECO metal: $markers router markers with the fill back in ($::env(REPORTS_DIR)/8_eco_metal_check.rpt)"
}
write_db $::env(RESULTS_DIR)/eco_metal_routed.odb

check_antennas -report_file $::env(REPORTS_DIR)/8_eco_metal_antennas.log
set antenna_nets [ant::antenna_violation_count]
if {$antenna_nets > 0} {
  utl::error FLW 929 "ECO metal: $antenna_nets nets break the antenna rules after routing; a diode is a cell change"
}

# ============================================================================
# Checks after routing
# ============================================================================

metal_check_cells $cells_before "after routing"
metal_check_nets $nets_before "after routing"

set open [eco_nets_without_wires]
set opened {}
foreach name $open {
  if {$name ni $open_before} {
    lappend opened $name
  }
}
if {[llength $opened] > 0} {
  utl::error FLW 968 "ECO metal: [llength $opened] nets have no wire after the detailed route, first [lindex $opened 0]"
}

set rerouted 0
dict for {name signature} [metal_wires] {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature} {
    incr rerouted
  }
}
utl::info FLW 925 "ECO metal: $rerouted nets have a wire of another size, [llength $changed] patched nets changed their pins"

# Patched nets and spares used, for the records
set connections [metal_connections]
set channel [open $::env(RESULTS_DIR)/eco_metal_changes.txt w]
foreach name [lsort $changed] {
  puts $channel "net $name [dict get $connections $name]"
}
foreach name $::metal_claimed {
  set inst [$::metal_block findInst $name]
  puts $channel "spare $name [[$inst getMaster] getName] [$inst getLocation]"
}
close $channel

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
