# ----------------------------------------------------------------------------
# sbuf_readers.tcl  Sample buffers' port B readers at the macros' pin faces
# ----------------------------------------------------------------------------

# Sourced by post_global_place.tcl before the scan chains are stitched.
#
# Each sample buffer's B_DOUT[i] feeds two registers: the sample reader's
# dout_pins[i] and the port B collar's dout_sample[i]. The global placer
# puts them between the macro's pin face and their loads, west of the
# stack, so that the read (7.0 ns of access at the slow corner) carries the
# wire as well. In the clean-checkout run of fb0976e, round 4 of the ECO
# read 1.08 ns and 7 buffers from g_sbuf[0]'s B_DOUT[19] on the stack's
# top face to dout_pins[19], and each later round's signal repeaters added
# to that wire. The registers' outputs have over 6 ns of setup slack in
# that run, so the wire belongs there: each reader, and each buffer between
# the pin and it, goes to the pin, just outside the face, and the detailed
# placement legalises them onto the nearest free sites. Their clock branch
# (post_cts.tcl, at their centroid) then also stands at the face, beside
# the macro's own B_CLK leaf.

namespace eval sbuf_readers {
  # Distance of the first reader from the pin face
  variable face_gap 2.0
}

# Register data pins fed from a net through buffers only, with the buffers
proc sbuf_readers::loads {net} {
  set found   {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend buffers $inst
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
        lappend found $inst
      }
    }
  }
  return [list $found $buffers]
}

proc sbuf_readers::place {block} {
  variable face_gap
  set dbu [$block getDbUnitsPerMicron]
  set moved_total 0
  foreach macro [$block getInsts] {
    if {![string match RM_IHPSG13_2P_* [[$macro getMaster] getName]]} {
      continue
    }
    set box [$macro getBBox]
    set readers 0
    set distances {}
    foreach iterm [$macro getITerms] {
      if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {!$found} {
        utl::error FLW 994 "Sample buffer readers: [$macro getName]/[[$iterm getMTerm] getName] has no pin shape"
      }
      # The face is the macro edge nearer the pin
      set north [expr {abs([$box yMax] - $pin_y) < abs($pin_y - [$box yMin])}]
      lassign [sbuf_readers::loads [$iterm getNet]] flops buffers
      if {[llength $flops] == 0} {
        utl::error FLW 994 "Sample buffer readers: [$macro getName]/[[$iterm getMTerm] getName] feeds no register"
      }
      set step 0
      foreach inst [concat $buffers $flops] {
        if {[$inst isFixed]} {
          continue
        }
        set master [$inst getMaster]
        set width  [$master getWidth]
        set height [$master getHeight]
        lassign [$inst getLocation] old_x old_y
        set x [expr {round($pin_x - $width / 2)}]
        set gap [expr {round(($face_gap + $step * $height / double($dbu)) * $dbu)}]
        if {$north} {
          set y [expr {[$box yMax] + $gap}]
        } else {
          set y [expr {[$box yMin] - $gap - $height}]
        }
        lappend distances [expr {(abs($old_x - $x) + abs($old_y - $y)) / double($dbu)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr step
        if {[lsearch -exact $flops $inst] >= 0} {
          incr readers
        }
      }
    }
    set moved [llength $distances]
    incr moved_total $moved
    if {$moved > 0} {
      set distances [lsort -real $distances]
      utl::info FLW 994 [format "Sample buffer readers: %d registers and %d buffers of %s port B moved to its pin face (median %.0f um, largest %.0f um)" \
        $readers [expr {$moved - $readers}] [$macro getName] \
        [lindex $distances [expr {$moved / 2}]] [lindex $distances end]]
    }
  }
  if {$moved_total == 0} {
    utl::error FLW 994 "Sample buffer readers: no sample buffer reader found"
  }
}

sbuf_readers::place [ord::get_db_block]
