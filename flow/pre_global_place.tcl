# ----------------------------------------------------------------------------
# pre_global_place.tcl  fe_clk register fence and scan enable hold-off
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Scan enable
# ============================================================================

# The scan enable reaches some 12,000 pins and gets its own placed tree after
# global placement (scan_enable_tree.tcl). Its loads are taken off the pad
# net here and put back in POST_GLOBAL_PLACE_TCL, so that the timing-driven
# passes never buffer it. With fences they stopped there on RSZ-2008 ("wire
# step options empty" at u_pad_scan_en/p2c).
set scan_enable_net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set ::scan_enable_loads {}
foreach iterm [$scan_enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend ::scan_enable_loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    odb::dbITerm_disconnect $iterm
  }
}
utl::info FLW 954 "Scan enable: [llength $::scan_enable_loads] loads off the pad net for global placement"

# ============================================================================
# fe_clk registers
# ============================================================================

# The walk follows the clock from its pad through the clock mux and any
# buffer or clock gate, and stops at register and macro clock pins
set registers {}
set visited   [dict create]
set pending   [list [[$block findInst u_pad_fe_clk] findITerm p2c]]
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
      utl::error FLW 955 "fe_clk fence: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    if {[get_property $pin is_register_clock]} {
      lappend registers $inst
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend pending $output
      }
    }
  }
}
if {[llength $registers] == 0} {
  utl::error FLW 956 "fe_clk fence: no register found behind u_pad_fe_clk"
}

# Registers wired to a sample buffer pin stay free, since the pins along both
# long edges of the buffer stack hold them. The rest are the interfaces to
# the core (block record, measurement epoch, synchronizers, collar flags),
# which the placer otherwise pulls up to 1 mm east toward the register file
# and the sample reader. Their crossings are bounded at one core period.
set sample_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    lappend sample_buffers $inst
  }
}
if {[llength $sample_buffers] != 2} {
  utl::error FLW 957 "fe_clk fence: expected 2 sample buffers, found [llength $sample_buffers]"
}

proc reaches_macro {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > 64} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

set fenced {}
set area   0.0
foreach inst $registers {
  if {![reaches_macro $inst]} {
    lappend fenced $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}

# ============================================================================
# Fence
# ============================================================================

# One rectangle against the west face of the sample buffer stack, between
# the fe pads and the buffers, on whole rows of the stack's height. A 10 um
# channel is left at the macro face for the tree and repair buffers. The
# fence is filled to 50%, below the placement density, and its members' logic
# lies just outside it.
set row     [lindex [$block getRows] 0]
set row_h   [[$row getSite] getHeight]
set site_w  [[$row getSite] getWidth]
set core    [$block getCoreArea]
set fill    0.50
set channel [expr {int(ceil(10.0 * $dbu / $site_w)) * $site_w}]

set stack_x_min 1e12
set stack_y_min 1e12
set stack_y_max -1e12
foreach inst $sample_buffers {
  set box [$inst getBBox]
  set stack_x_min [expr {min($stack_x_min, [$box xMin])}]
  set stack_y_min [expr {min($stack_y_min, [$box yMin])}]
  set stack_y_max [expr {max($stack_y_max, [$box yMax])}]
}
set y_min  [expr {[$core yMin] + int(ceil(double($stack_y_min - [$core yMin]) / $row_h)) * $row_h}]
set y_max  [expr {[$core yMin] + int(floor(double($stack_y_max - [$core yMin]) / $row_h)) * $row_h}]
set x_max  [expr {$stack_x_min - $channel}]
set width  [expr {int(ceil($area / $fill * $dbu * $dbu / ($y_max - $y_min) / $site_w)) * $site_w}]
set x_min  [expr {$x_max - $width}]

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]
      && $x_min < [$box xMax] && [$box xMin] < $x_max && $y_min < [$box yMax] && [$box yMin] < $y_max} {
    utl::error FLW 958 "fe_clk fence overlaps [$inst getName]"
  }
}

set region [odb::dbRegion_create $block fe_clk_fence]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x_min $y_min $x_max $y_max
set group [odb::dbGroup_create $region fe_clk_fence]
foreach inst $fenced {
  $group addInst $inst
}

utl::info FLW 990 [format "fe_clk fence: %d of %d registers in (%.2f, %.2f) to (%.2f, %.2f) um, %.0f%% filled" \
  [llength $fenced] [llength $registers] \
  [expr {$x_min / double($dbu)}] [expr {$y_min / double($dbu)}] \
  [expr {$x_max / double($dbu)}] [expr {$y_max / double($dbu)}] \
  [expr {100.0 * $area * $dbu * $dbu / (double($x_max - $x_min) * ($y_max - $y_min))}]]
