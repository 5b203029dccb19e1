# ----------------------------------------------------------------------------
# macro_place.tcl  Pinwheel of SRAM rows and columns
# ----------------------------------------------------------------------------

# The code memories form a row on the north and south edges, the state
# memories a column on the west and east edges, turned so that every row
# and column meets the next at a 40 um halo. The two sample buffers stand
# back to back inboard of the west column, behind the fe_capture channel,
# below the core's centre line.
# Positions follow the core outline: rows and columns are held to the core
# edges, the columns to the core centre, and any extra width goes into the
# central gaps. At a 1,960 um core this gives the plan's coordinates.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_w [expr {double([$core dx]) / $dbu}]
set core_h [expr {double([$core dy]) / $dbu}]
set halo   $::env(MACRO_HALO)

set site   [[lindex [$block getRows] 0] getSite]
set site_w [expr {double([$site getWidth]) / $dbu}]
set row_h  [expr {double([$site getHeight]) / $dbu}]

# The rows are staggered against the columns. The far end of each row keeps
# 13.5 um more than a halo so that the central gap stays open on both rows.
set stagger         13.5
set fe_channel      141.22
set column_gap      $halo

# Macros by master, indexed by the last number in the instance name
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
        utl::error FLW 920 "Macro placement: no index in [$inst getName]"
      }
      dict set found $index $inst
    }
  }
  return $found
}

set code_macros  [macros_of $block RM_IHPSG13_1P_512x64_c2_bm_bist]
set state_macros [macros_of $block RM_IHPSG13_1P_256x64_c2_bm_bist]
set sbuf_macros  [macros_of $block RM_IHPSG13_2P_512x32_c2_bm_bist]
if {[dict size $code_macros] != 4 || [dict size $sbuf_macros] != 2
    || [dict size $state_macros] < 3 || [dict size $state_macros] > 4} {
  utl::error FLW 921 "Macro placement: expected 4 code, 2 sample and 3 or 4 state memories"
}

# Snap outward from the neighbour that the halo is kept to
proc snap_to_grid {value step direction} {
  if {$direction == "up"} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
  }
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc place_sram {inst x y orient} {
  upvar 1 core_x core_x core_y core_y site_w site_w row_h row_h dbu dbu
  lassign $x x_value x_direction
  lassign $y y_value y_direction
  set x_snapped [snap_to_grid $x_value $site_w $x_direction]
  set y_snapped [snap_to_grid $y_value $row_h $y_direction]
  $inst setOrient $orient
  $inst setLocation [expr {round(($core_x + $x_snapped) * $dbu)}] \
                    [expr {round(($core_y + $y_snapped) * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 922 [format "Macro %s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu) - $core_x}] [expr {[$box yMin] / double($dbu) - $core_y}] \
    [expr {[$box xMax] / double($dbu) - $core_x}] [expr {[$box yMax] / double($dbu) - $core_y}]]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Columns of state memories, turned with their pins toward the core
lassign [macro_size [dict get $state_macros 0]] state_long state_short
set column_top    [expr {$core_h / 2.0 + $column_gap / 2.0}]
set column_bottom [expr {$core_h / 2.0 - $column_gap / 2.0 - $state_long}]
set east_x        [expr {$core_w - $state_short}]

place_sram [dict get $state_macros 0] {0 up} [list $column_top up] R90
place_sram [dict get $state_macros 1] [list $east_x down] [list $column_top up] R270
place_sram [dict get $state_macros 2] {0 up} [list $column_bottom down] R90
if {[dict exists $state_macros 3]} {
  place_sram [dict get $state_macros 3] [list $east_x down] [list $column_bottom down] R270
}

# Rows of code memories, pins toward the core
lassign [macro_size [dict get $code_macros 0]] code_w code_h
set north_y    [expr {$core_h - $code_h}]
set west_start [expr {$state_short + $halo}]
set east_end   [expr {$core_w - $state_short - $halo}]

place_sram [dict get $code_macros 0] [list $west_start up] [list $north_y down] R0
place_sram [dict get $code_macros 1] [list [expr {$east_end - $stagger - $code_w}] down] [list $north_y down] R0
place_sram [dict get $code_macros 2] [list [expr {$west_start + $stagger}] up] {0 up} MX
place_sram [dict get $code_macros 3] [list [expr {$east_end - $code_w}] down] {0 up} MX

# Sample buffers back to back, pins north and south
lassign [macro_size [dict get $sbuf_macros 0]] sbuf_w sbuf_h
set sbuf_x [expr {$state_short + $fe_channel}]

# The stack's top stands at the core's centre line, so that the stack lies
# in the south-west quadrant alone and leaves lane 0's north-west quadrant
# whole. Centred on that line (release 1.2), it stood 200 um into lane 0's
# state memory front; with release 1.3's RTL the placer then put lane 0's
# logic north, west and south of the stack, and lane 0's clocks and the
# measurement latch's 32-bit add went round it (release 1.3 run record,
# Section 5).
set sbuf_join [expr {$core_h / 2.0 - $sbuf_h}]
place_sram [dict get $sbuf_macros 0] [list $sbuf_x up] [list $sbuf_join up] MX
place_sram [dict get $sbuf_macros 1] [list $sbuf_x up] [list [expr {$sbuf_join - $sbuf_h}] down] R0

# Central gaps
set row_gap [expr {$core_w - 2 * $state_short - 2 * $code_w - 2 * $halo - $stagger}]
if {$row_gap < $halo} {
  utl::error FLW 923 [format "Macro placement: the rows leave %.1f um between the code memories" $row_gap]
}
