# ----------------------------------------------------------------------------
# outline.tcl  Die and core outline from the synthesized area
# ----------------------------------------------------------------------------

# The core is square at the starting utilization U, counting standard cells,
# hold padding and macros over the core:
#
#   side = sqrt((A_cells + A_hold + A_macros) / U)
#
# A_cells is the synthesized cell area without ABC's buffers, which the
# floorplan step removes, and with every flop counted at the area of its
# scan twin, which replaces it before the power grid. A_hold is
# HOLD_PADDING_CELLS delay cells. For about 31,000 cells this gives a core
# of about 1,960 um. The die adds on each side the seal ring offset and
# bond pad (IO_OFFSET), the pad depth (IO_LENGTH) and the clearance that
# holds the core ring, 375 um in all, so about 2,710 um.

set block      [ord::get_db_block]
set db         [ord::get_db]
set dbu        [$block getDbUnitsPerMicron]
set site       NULL
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] != "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_w     [expr {double([$site getWidth]) / $dbu}]
set row_h      [expr {double([$site getHeight]) / $dbu}]
set target     [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Scan twins
set scan_twin [dict create \
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2]

# Synthesized area
set cell_area  0.0
set macro_area 0.0
set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isPad] || [$master isCover]} {
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[string match sg13g2_buf_* $name]} {
    continue
  }
  if {[dict exists $scan_twin $name]} {
    set master [$db findMaster [dict get $scan_twin $name]]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cell_count
}

set hold_master [$db findMaster $::env(HOLD_PADDING_MASTER)]
set hold_area   [expr {$::env(HOLD_PADDING_CELLS) * [master_area $hold_master]}]

# Square core on the site grid
set total_area [expr {$cell_area + $hold_area + $macro_area}]
set side       [expr {sqrt($total_area / $target)}]
set core_w     [expr {ceil($side / $site_w) * $site_w}]
set core_h     [expr {ceil($side / $row_h) * $row_h}]

# The outline was fixed at RTL freeze, where the synthesis gave this rule
# 2,187.36 x 2,188.62 um. A later synthesis that maps to less area keeps it.
if {[info exists ::env(CORE_FROZEN_SIZE)]} {
  utl::info FLW 903 [format "Outline: the synthesized area gives a core of %.2f x %.2f um, the frozen %s is kept" \
    $core_w $core_h $::env(CORE_FROZEN_SIZE)]
  lassign $::env(CORE_FROZEN_SIZE) core_w core_h
}

# The core origin sits on the site grid and on the Metal1 to Metal5 track
# grid (0.48 um across, 0.42 um up) so that every cell pin lands on a track
set io_depth [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) + $::env(IO_LENGTH)}]
set margin   [expr {$io_depth + $::env(CORE_TO_PAD_CLEARANCE)}]
set margin_x [expr {round($margin / 0.48) * 0.48}]
set margin_y [expr {round($margin / $row_h) * $row_h}]
set die      [expr {max($core_w + 2 * $margin_x, $core_h + 2 * $margin_y)}]
set die      [expr {ceil($die / 0.48) * 0.48}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die $die]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]

utl::info FLW 901 [format "Outline: %d cells (%d flops) %.0f um2, hold padding %.0f um2, macros %.0f um2" \
  $cell_count $flop_count $cell_area $hold_area $macro_area]
utl::info FLW 902 [format "Outline: core %.2f x %.2f um at %.1f%%, die %.2f um" \
  $core_w $core_h [expr {100.0 * $total_area / ($core_w * $core_h)}] $die]
