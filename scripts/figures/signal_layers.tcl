# ----------------------------------------------------------------------------
# signal_layers.tcl  Signal and clock routing on Metal1 to Metal5
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_db $::env(FIGURES_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL  $message"
}

proc location {x y} {
  return [format "(%.3f, %.3f)" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# ============================================================================
# Signal layers
# ============================================================================

# Routing layers up to Metal5 and the cut layers between two of them
set top_layer [$tech findLayer Metal5]
set allowed   [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [$top_layer getRoutingLevel]} {
    dict set allowed [$layer getName] 1
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "CUT"} {
    continue
  }
  set lower [$layer getLowerLayer]
  set upper [$layer getUpperLayer]
  if {$lower ne "NULL" && $upper ne "NULL"
      && [dict exists $allowed [$lower getName]] && [dict exists $allowed [$upper getName]]} {
    dict set allowed [$layer getName] 1
  }
}

# A shape is over when any of its layers is off the allowed set, and the
# worst offender is the shape with the highest such layer
set over        0
set worst_level -1
set worst       ""
proc judge {layers net where} {
  set highest NULL
  foreach layer $layers {
    if {$layer eq "NULL"} {
      error "a shape without a layer at $where"
    }
    if {![dict exists $::allowed [$layer getName]]
        && ($highest eq "NULL" || [$layer getNumber] > [$highest getNumber])} {
      set highest $layer
    }
  }
  if {$highest eq "NULL"} {
    return
  }
  incr ::over
  if {[$highest getNumber] > $::worst_level} {
    set ::worst_level [$highest getNumber]
    set ::worst "[$highest getName] $where on [$net getName]"
  }
}

# Layers of each via definition, kept by name
proc via_layers {via where} {
  if {$via eq "NULL"} {
    error "a via without a definition at $where"
  }
  set key [$via getName]
  if {![info exists ::via_layers($key)]} {
    set layers {}
    foreach box [$via getBoxes] {
      lappend layers [$box getTechLayer]
    }
    set ::via_layers($key) [lsort -unique $layers]
  }
  return $::via_layers($key)
}

# ============================================================================
# Routing of each signal and clock net
# ============================================================================

set nets_judged 0
set pad_nets    0
set segments    0
set vias        0
set decoder     [odb::dbWireDecoder]
set opcodes     [dict create]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set opcodes [set odb::dbWireDecoder_$name] $name
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire   [$net getWire]
  set swires [$net getSWires]

  # A port net joins the bond pad to its pad cell by abutment and has no
  # routing of its own. Any other net without routing fails as unread.
  if {$wire eq "NULL" && [llength $swires] == 0} {
    set pad_only 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isPad] && ![$master isCover]} {
        set pad_only 0
      }
    }
    if {$pad_only} {
      incr pad_nets
    } else {
      fail "[$net getName] has no routing"
    }
    continue
  }

  set status [catch {
    if {$wire ne "NULL"} {
      $decoder begin $wire
      set x 0
      set y 0
      set have_point 0
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch [dict get $opcodes $opcode] {
          PATH - SHORT - VWIRE {
            set have_point 0
          }
          JUNCTION {
            set have_point 1
          }
          POINT - POINT_EXT {
            set start [location $x $y]
            lassign [$decoder getPoint] x y
            if {$have_point} {
              incr segments
              judge [list [$decoder getLayer]] $net "$start to [location $x $y]"
            }
            set have_point 1
          }
          RECT {
            incr segments
            judge [list [$decoder getLayer]] $net [location $x $y]
          }
          VIA {
            incr vias
            set where [location $x $y]
            judge [via_layers [$decoder getVia] $where] $net $where
          }
          TECH_VIA {
            incr vias
            set where [location $x $y]
            judge [via_layers [$decoder getTechVia] $where] $net $where
          }
        }
      }
    }

    # Special wiring, if any
    foreach swire $swires {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          incr vias
          set where [location {*}[$box getViaXY]]
          set via   [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          judge [via_layers $via $where] $net $where
        } else {
          incr segments
          set where "[location [$box xMin] [$box yMin]] to [location [$box xMax] [$box yMax]]"
          judge [list [$box getTechLayer]] $net $where
        }
      }
    }
  } message]
  if {$status != 0} {
    fail "[$net getName] could not be read: $message"
    continue
  }
  incr nets_judged
}

# ============================================================================
# Figure
# ============================================================================

if {$over == 0 && [llength $failures] == 0 && $segments > 0} {
  set verdict PASS
  set worst   "none"
} else {
  set verdict FAIL
  if {$over == 0} {
    set worst "none"
  }
}
figure_line signal_shapes_above_metal5 $over "at most 0" $verdict \
  "$nets_judged nets, $segments segments, $vias vias, worst $worst,\
   unread [llength $failures], $pad_nets pad nets without routing left aside"

if {$verdict eq "FAIL"} {
  exit 1
}
