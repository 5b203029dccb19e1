# ----------------------------------------------------------------------------
# place_regions.tcl  fe_clk registers fenced beside the sample buffers
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# fe_clk registers
# ============================================================================

# The walk follows the clock from its pad through the clock mux and any clock
# gate or buffer, and stops at register clock pins. Macro clock pins end it
# too, since the macros are fixed.
set registers  {}
set passed     {}
set visited    [dict create]
set pending    [list [[$block findInst u_pad_fe_clk] findITerm p2c]]
while {[llength $pending] > 0} {
  set pending [lassign $pending driver]
  set net [$driver getNet]
  if {$net == "NULL" || [dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1

  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] != 1} {
      utl::error FLW 980 "Place regions: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    if {[get_property $pin is_register_clock]} {
      lappend registers $inst
      continue
    }
    lappend passed [$inst getName]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend pending $output
      }
    }
  }
}

if {[llength $registers] == 0} {
  utl::error FLW 981 "Place regions: no register found behind u_pad_fe_clk"
}
utl::info FLW 982 [format "Place regions: %d fe_clk registers behind %s" [llength $registers] [join $passed ", "]]

proc cell_area {insts} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  return $area
}

# ============================================================================
# Sample buffer pin edges
# ============================================================================

# Each sample buffer has its pins on one long edge, sbuf 0 on its north edge
# and sbuf 1 on its south edge. The A port's address and control pins sit
# together near the middle of that edge, among the data bits of both ports.
# Each buffer's port A collar takes its registers to that edge.
set sbufs     {}
set collared  [dict create]
set stack_x_min 1e12
set stack_y_min 1e12
set stack_y_max -1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    continue
  }
  if {![regexp {g_sbuf\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 983 "Place regions: no index in [$inst getName]"
  }
  set box [$inst getBBox]
  set stack_x_min [expr {min($stack_x_min, [$box xMin])}]
  set stack_y_min [expr {min($stack_y_min, [$box yMin])}]
  set stack_y_max [expr {max($stack_y_max, [$box yMax])}]

  set control_x_max -1e12
  set pin_y {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match A_* $name] || [regexp {DIN|DOUT|BM} $name]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set control_x_max [expr {max($control_x_max, [$pin_box xMax])}]
    lappend pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
  if {[llength $pin_y] == 0} {
    utl::error FLW 984 "Place regions: no A port control pin on [$inst getName]"
  }
  if {[lindex $pin_y 0] > ([$box yMin] + [$box yMax]) / 2} {
    set edge north
    set edge_y [$box yMax]
  } else {
    set edge south
    set edge_y [$box yMin]
  }

  set collar {}
  foreach register $registers {
    if {[string first "g_sbuf\[$index\].u_collar_a" [string map {\\ {}} [$register getName]]] >= 0} {
      lappend collar $register
      dict set collared $register 1
    }
  }
  if {[llength $collar] == 0} {
    utl::error FLW 985 "Place regions: no fe_clk register in the port A collar of [$inst getName]"
  }
  lappend sbufs [list $index $edge $edge_y $control_x_max $collar]
  utl::info FLW 986 [format "Place regions: %s pins on its %s edge, A controls up to x %.1f um, %d collar registers" \
    [$inst getName] $edge [expr {$control_x_max / double($dbu)}] [llength $collar]]
}
if {[llength $sbufs] != 2} {
  utl::error FLW 987 "Place regions: expected 2 sample buffers, found [llength $sbufs]"
}

set capture {}
foreach register $registers {
  if {![dict exists $collared $register]} {
    lappend capture $register
  }
}

# ============================================================================
# Regions
# ============================================================================

# Three fences, each one rectangle, since the global placer spreads a region's
# cells over the bounding box of all its rectangles. The capture side stands
# against the west face of the stack, between the clock pad and the buffers,
# and each collar lies along its buffer's pin edge up to the end of the A
# port controls. The placer keeps every other cell out of a region as well,
# so the fences hold registers only and their logic lies just outside.

# Each fence is filled to 50%, below the placement density, so that the
# placer's density limit never binds inside and upsized registers still fit.
set row     [lindex [$block getRows] 0]
set row_h   [[$row getSite] getHeight]
set site_w  [[$row getSite] getWidth]
set core    [$block getCoreArea]
set fill    0.50
set margin  [expr {10 * $dbu}]

# Span of a fence across the given length, rounded up to the step
proc fence_depth {insts length step fill} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set needed [expr {[cell_area $insts] / $fill * $dbu * $dbu / $length}]
  return [expr {int(ceil($needed / $step)) * $step}]
}

proc create_fence {name insts x_min y_min x_max y_max} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  if {$x_min < [$core xMin] || $y_min < [$core yMin] || $x_max > [$core xMax] || $y_max > [$core yMax]} {
    utl::error FLW 988 "Place regions: $name leaves the core"
  }
  foreach inst [$block getInsts] {
    set macro [$inst getBBox]
    if {[[$inst getMaster] isBlock]
        && $x_min < [$macro xMax] && [$macro xMin] < $x_max && $y_min < [$macro yMax] && [$macro yMin] < $y_max} {
      utl::error FLW 989 "Place regions: $name overlaps [$inst getName]"
    }
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_min $y_min $x_max $y_max
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }

  set area [expr {double($x_max - $x_min) * ($y_max - $y_min) / ($dbu * $dbu)}]
  utl::info FLW 990 [format "Place regions: %-16s %3d registers in (%.2f, %.2f) to (%.2f, %.2f) um, %.0f%% filled" \
    $name [llength $insts] [expr {$x_min / double($dbu)}] [expr {$y_min / double($dbu)}] \
    [expr {$x_max / double($dbu)}] [expr {$y_max / double($dbu)}] [expr {100.0 * [cell_area $insts] / $area}]]
}

# Capture side, on whole rows of the stack face
set face_y_min [expr {[$core yMin] + int(ceil(double($stack_y_min - [$core yMin]) / $row_h)) * $row_h}]
set face_y_max [expr {[$core yMin] + int(floor(double($stack_y_max - [$core yMin]) / $row_h)) * $row_h}]
set width [fence_depth $capture [expr {$face_y_max - $face_y_min}] $site_w $fill]
create_fence fe_clk_capture $capture [expr {$stack_x_min - $width}] $face_y_min $stack_x_min $face_y_max

# Collars, from the first whole row off the pin edge
foreach sbuf $sbufs {
  lassign $sbuf index edge edge_y control_x_max collar
  set x_max  [expr {$stack_x_min + int(ceil(double($control_x_max + $margin - $stack_x_min) / $site_w)) * $site_w}]
  set height [fence_depth $collar [expr {$x_max - $stack_x_min}] $row_h $fill]
  set rows   [expr {double($edge_y - [$core yMin]) / $row_h}]
  if {$edge == "north"} {
    set y_min [expr {[$core yMin] + int(ceil($rows)) * $row_h}]
    create_fence fe_clk_collar_$index $collar $stack_x_min $y_min $x_max [expr {$y_min + $height}]
  } else {
    set y_max [expr {[$core yMin] + int(floor($rows)) * $row_h}]
    create_fence fe_clk_collar_$index $collar $stack_x_min [expr {$y_max - $height}] $x_max $y_max
  }
}
