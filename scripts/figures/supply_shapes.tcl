# ----------------------------------------------------------------------------
# supply_shapes.tcl  Supply wires and via cuts of the final database
# ----------------------------------------------------------------------------

read_db $::env(FIGURES_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.4f [expr {double($value) / $::dbu}]]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# A master's box placed as the instance stands
proc placed_box {inst box} {
  lassign [$inst getOrigin] x_origin y_origin
  set xs {}
  set ys {}
  foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    switch [$inst getOrient] {
      R0    { set point [list $x $y] }
      R90   { set point [list [expr {-$y}] $x] }
      R180  { set point [list [expr {-$x}] [expr {-$y}]] }
      R270  { set point [list $y [expr {-$x}]] }
      MY    { set point [list [expr {-$x}] $y] }
      MX    { set point [list $x [expr {-$y}]] }
      MXR90 { set point [list $y $x] }
      MYR90 { set point [list [expr {-$y}] [expr {-$x}]] }
    }
    lappend xs [expr {[lindex $point 0] + $x_origin}]
    lappend ys [expr {[lindex $point 1] + $y_origin}]
  }
  return [list [microns [tcl::mathfunc::min {*}$xs]] [microns [tcl::mathfunc::min {*}$ys]] \
               [microns [tcl::mathfunc::max {*}$xs]] [microns [tcl::mathfunc::max {*}$ys]]]
}

set output [open $::env(FIGURES_SHAPES) w]

# Wires, via cut arrays and pins of each supply net, in um
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]

  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        puts $output [join [list wire $name [[$box getTechLayer] getName] {*}[box_microns $box]] "\t"]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x_via y_via
      set cuts   0
      set layer  {}
      set x_min  1e12
      set y_min  1e12
      set x_max -1e12
      set y_max -1e12
      foreach shape [$via getBoxes] {
        set shape_layer [$shape getTechLayer]
        if {$shape_layer eq "NULL"} {
          continue
        }
        if {[$shape_layer getType] ne "CUT"} {
          puts $output [join [list wire $name [$shape_layer getName] \
                                [microns [expr {$x_via + [$shape xMin]}]] [microns [expr {$y_via + [$shape yMin]}]] \
                                [microns [expr {$x_via + [$shape xMax]}]] [microns [expr {$y_via + [$shape yMax]}]]] "\t"]
          continue
        }
        incr cuts
        set layer [$shape_layer getName]
        set x_min [expr {min($x_min, $x_via + [$shape xMin])}]
        set y_min [expr {min($y_min, $y_via + [$shape yMin])}]
        set x_max [expr {max($x_max, $x_via + [$shape xMax])}]
        set y_max [expr {max($y_max, $y_via + [$shape yMax])}]
      }
      if {$cuts > 0} {
        puts $output [join [list via $name $layer [microns $x_min] [microns $y_min] \
                                  [microns $x_max] [microns $y_max] $cuts] "\t"]
      }
    }
  }

  # The sign-off solver turns the ports' pins into plain wires
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        puts $output [join [list wire $name [[$box getTechLayer] getName] {*}[box_microns $box]] "\t"]
      }
    }
  }

  # Supply pins of every cell, macro, pad and bond pad, as placed. The
  # pins of row cells are their own layout, not the grid.
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isCore]} {
      set kind cell
    } else {
      set kind wire
    }
    set key "[$master getName]/[[$iterm getMTerm] getName]"
    if {![info exists pin_boxes($key)]} {
      set pin_boxes($key) {}
      foreach pin [[$iterm getMTerm] getMPins] {
        foreach box [$pin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getType] eq "ROUTING"} {
            lappend pin_boxes($key) $box
          }
        }
      }
    }
    foreach box $pin_boxes($key) {
      puts $output [join [list $kind $name [[$box getTechLayer] getName] {*}[placed_box $inst $box]] "\t"]
    }
  }
}
close $output
