# ----------------------------------------------------------------------------
# common.tcl  Figure lines, corner views and parasitics
# ----------------------------------------------------------------------------

set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_macros  {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Sign-off corners with their cell, pad and SRAM views
set corner_views {
  slow_1p08V_125C  {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C    {sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C    typ_1p20V_25C}
  fast_1p32V_m40C  {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

# One line a figure, on stdout and in the check's line file
proc figure_line {name value bound verdict detail} {
  set line [format "%-36s %10s  %-16s %-4s  %s" $name $value $bound $verdict $detail]
  puts $line
  set channel [open $::env(FIGURES_LINE) a]
  puts $channel $line
  close $channel
}

proc read_corner_views {corner} {
  global kit_dir sram_macros corner_views
  if {![dict exists $corner_views $corner]} {
    error "corner $corner has no views here"
  }
  lassign [dict get $corner_views $corner] cells pads sram_corner
  read_liberty $kit_dir/sg13g2_stdcell/lib/$cells.lib
  read_liberty $kit_dir/sg13g2_io/lib/$pads.lib
  foreach macro $sram_macros {
    read_liberty $kit_dir/sg13g2_sram/lib/${macro}_$sram_corner.lib
  }
}

# The flow's wire RC for estimates
set ::figures_root [file normalize [file join [file dirname [info script]] .. ..]]

# Extracted parasitics of the corner, or the router's estimate when asked
# for by name. Returns the source for the figure line.
proc read_corner_parasitics {corner} {
  set parasitics $::env(FIGURES_SPEF)
  if {$parasitics eq "estimate"} {
    source [file join $::figures_root flow layer_rc.tcl]
    if {![grt::have_routes]} {
      error "the database has no global routes to estimate parasitics from"
    }
    estimate_parasitics -global_routing
    return "estimated parasitics"
  }
  set spef [file join $parasitics $corner.spef]
  if {![file exists $spef]} {
    error "no parasitics at $spef"
  }
  read_spef $spef

  # A SPEF written for other net names leaves most drivers bare
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  regexp {Found ([0-9]+) unannotated} $annotation -> bare
  regexp {Found ([0-9]+) partially} $annotation -> partial
  set nets [llength [[ord::get_db_block] getNets]]
  if {$partial > 0 || $bare > 0.05 * $nets} {
    error "$spef does not fit the database, $bare drivers unannotated and $partial in part, of $nets nets"
  }
  return "parasitics $corner.spef"
}

# ============================================================================
# Clock network
# ============================================================================

proc pin_clocks {pin} {
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

# Every pin that the clock reaches, from its source ports through pads,
# buffers, gates and muxes to the register and macro clock pins. Each
# mux input counts only where case analysis lets the clock through.
proc clock_network_pins {clock_name} {
  set block   [ord::get_db_block]
  set pending {}
  foreach source [get_property [get_clocks $clock_name] sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL"} {
      lappend pending [get_nets [[$bterm getNet] getName]]
    } else {
      lappend pending [get_nets -of_objects $source]
    }
  }
  set seen    [dict create]
  set pins    {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} {
      continue
    }
    dict set seen $net_name 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {$clock_name ni [pin_clocks $pin]} {
        continue
      }
      lappend pins $pin
      if {[get_property $pin direction] eq "output"} {
        continue
      }
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        set output_net [get_nets -quiet -of_objects $output]
        if {$output_net ne "NULL" && $output_net ne "" && $clock_name in [pin_clocks $output]} {
          lappend pending $output_net
        }
      }
    }
  }
  return $pins
}
