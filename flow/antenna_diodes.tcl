# ----------------------------------------------------------------------------
# antenna_diodes.tcl  Diodes at gates near the antenna limit
# ----------------------------------------------------------------------------

# Loads the last ECO round's input, which is the final routed layout, puts
# an sg13g2_antennanp beside every gate input whose cumulative ratio on the
# detailed wires is at or over ANTENNA_DIODE_SHARE percent of the limit,
# reroutes the nets that changed, reads the whole design again and repeats
# for the gates that the new routes took over the share, up to three
# passes, and writes eco_<round>_in.odb and .sdc back, for decap_fill.tcl. OpenROAD's cumulative ratio leaves out the
# Metal1 part, which the kit's deck adds (up to about 2.5 of ratio on
# release 1.1's layout), so the share must stay below 100.
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
load_design eco_${round}_in.odb eco_${round}_in.sdc
set_thread_count 4
source [file join [file dirname [info script]] layer_reserves.tcl]
source [file join [file dirname [info script]] eco_cells.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set diode_master_name sg13g2_antennanp
set share [expr {[info exists ::env(ANTENNA_DIODE_SHARE)] ? $::env(ANTENNA_DIODE_SHARE) : 95}]
set report_path $::env(REPORTS_DIR)/7_antenna_diodes.rpt

# ============================================================================
# Limits and ratios
# ============================================================================

# Cumulative area ratio of each routing layer without diffusion, from the
# technology LEF
set limits [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || ![$layer hasDefaultAntennaRule]} {
    continue
  }
  set limit [[$layer getDefaultAntennaRule] getCAR]
  if {$limit > 0} {
    dict set limits [$layer getName] $limit
  }
}
if {[dict size $limits] == 0} {
  utl::error FLW 950 "Antenna diodes: the technology LEF gives no cumulative area ratio"
}
utl::info FLW 951 "Antenna diodes: limits [dict get $limits] from the technology LEF, share $share%"

# Reads a check_antennas -verbose report and returns, for every gate pin,
# its net, master, worst cumulative ratio with its layer and limit, and
# the highest cumulative ratio of any layer with the ratio required there.
# A layer where the pin's wires reach a diffusion gets the LEF's diffusion
# ratio, and the kit's deck counts it as zero, so only layers judged
# against the plain limit give the worst ratio.
proc antenna_ratios {path limits} {
  set ratios [dict create]
  set layers_read 0
  set net ""
  set pin ""
  set layer ""
  set cumulative ""
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
      dict set ratios $pin [list $net $master 0.0 "" 0.0 0.0 0.0]
    } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
      set cumulative ""
    } elseif {[regexp {^\s+Cumulative area ratio:\s+([-0-9.]+)} $line -> value]} {
      set cumulative $value
    } elseif {[regexp {^\s+Required ratio:\s+([-0-9.]+)\s+\(Cumulative area\)} $line -> required]} {
      if {$pin eq "" || $cumulative eq ""} {
        utl::error FLW 952 "Antenna diodes: a required ratio without its pin or ratio in $path: $line"
      }
      if {![dict exists $limits $layer]} {
        continue
      }
      incr layers_read
      set entry [dict get $ratios $pin]
      if {$cumulative > [lindex $entry 5]} {
        lset entry 5 $cumulative
        lset entry 6 $required
      }
      set limit [dict get $limits $layer]
      if {abs($required - $limit) <= 0.01 && $cumulative > [lindex $entry 2]} {
        lset entry 2 $cumulative
        lset entry 3 $layer
        lset entry 4 $limit
      }
      dict set ratios $pin $entry
    }
  }
  close $channel
  if {$layers_read == 0} {
    utl::error FLW 953 "Antenna diodes: no cumulative ratio of a routing layer read from $path"
  }
  return $ratios
}

# Instance pin of a reported name. The report escapes brackets, as the
# database's hierarchical names do; the plain name is tried first.
proc antenna_iterm {name} {
  set plain [string map {\\ {}} $name]
  set slash [string last / $plain]
  set inst [[ord::get_db_block] findInst [string range $plain 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    set slash [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 954 "Antenna diodes: no instance for pin $name"
  }
  set iterm [$inst findITerm [string range $plain [expr {[string last / $plain] + 1}] end]]
  if {$iterm eq "NULL"} {
    utl::error FLW 954 "Antenna diodes: no pin $name"
  }
  return $iterm
}

set antenna_report $::env(REPORTS_DIR)/7_antenna_diodes_before.log
check_antennas -verbose -report_file $antenna_report
set before [antenna_ratios $antenna_report $limits]
set violations_before [ant::antenna_violation_count]

set selected {}
dict for {pin entry} $before {
  lassign $entry net master ratio layer limit
  if {$layer ne "" && $ratio >= $share / 100.0 * $limit} {
    lappend selected $pin
  }
}
utl::info FLW 955 [format "Antenna diodes: %d gate pins read, %d at or over %s%% of the limit, %d nets over it" \
  [dict size $before] [llength $selected] $share $violations_before]

if {[llength $selected] == 0} {
  set channel [open $report_path w]
  puts $channel "diodes placed: 0, no gate pin at or over $share% of the limit"
  puts $channel "nets over the limit: $violations_before"
  close $channel
  if {$violations_before > 0} {
    utl::error FLW 963 "Antenna diodes: $violations_before nets break the antenna limit, none at or over the share"
  }
  exit
}

# ============================================================================
# Diodes, in passes
# ============================================================================

# A diode net loses its wires and is routed again, and the new route can
# take another gate of the net over the share: in the clean-checkout run of
# 7534514 the first pass left place32435/A at 286.29 on Metal4, a gate that
# had read under the share before. Each pass therefore reads the whole
# design again after its route and gives every gate at or over the share a
# diode of its own, up to three passes.
set diode_master [[ord::get_db] findMaster $diode_master_name]
if {$diode_master eq "NULL"} {
  utl::error FLW 956 "Antenna diodes: no master $diode_master_name"
}
set diode_pin ""
foreach mterm [$diode_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set diode_pin [$mterm getName]
  }
}

# Fillers go first, so each diode is legalized onto the nearest free site
# beside its gate. Every other cell is locked while the placer runs.
remove_fillers
set open_before [eco_nets_without_wires]
set diodes {}
set repaired_nets [dict create]
set index 0
set max_passes 3
for {set pass 1} {$pass <= $max_passes} {incr pass} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }

  global_route -start_incremental

  set pass_nets [dict create]
  foreach pin $selected {
    set iterm [antenna_iterm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      utl::error FLW 957 "Antenna diodes: pin $pin is on no signal net"
    }
    while {[$block findInst antenna_diode_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $diode_master antenna_diode_$index]
    lassign [$iterm getAvgXY] found x y
    $diode setLocation [expr {$x - [$diode_master getWidth] / 2}] [expr {$y - [$diode_master getHeight] / 2}]
    $diode setPlacementStatus PLACED

    # Do-not-touch marks are lifted for the connection and set again
    set held [expr {[$net isDoNotTouch]}]
    $net setDoNotTouch 0
    [$diode findITerm $diode_pin] connect $net
    $net setDoNotTouch $held
    [$diode findITerm VDD] connect [$block findNet VDD]
    [$diode findITerm VSS] connect [$block findNet VSS]

    lappend diodes [list $diode $iterm $pin $pass]
    dict set repaired_nets [$net getName] $net
    dict set pass_nets [$net getName] $net
  }

  # Every placed cell but this pass's diodes is locked: the earlier passes'
  # diodes, and the cells of the diode master that the global-route stage
  # put beside the macros' pins, are routed already and must stay put
  set pass_diodes [dict create]
  foreach item $diodes {
    if {[lindex $item 3] == $pass} {
      dict set pass_diodes [[lindex $item 0] getName] 1
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $pass_diodes [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set moved {}
  dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend moved "$name (removed)"
    } elseif {[list [$inst getLocation] [$inst getOrient]] ne $place} {
      lappend moved [format "%s (%s, %s from %s to %s)" $name [[$inst getMaster] getName] \
        [$inst getPlacementStatus] $place [list [$inst getLocation] [$inst getOrient]]]
    }
  }
  if {[llength $moved] > 0} {
    foreach item [lrange $moved 0 9] {
      utl::warn FLW 995 "Antenna diodes: moved: $item"
    }
    utl::error FLW 958 "Antenna diodes: [llength $moved] cells other than this pass's diodes moved or went"
  }

  # A diode's Metal1 pin can meet another net's wire over the freed site.
  # The detailed route repairs such a short by rerouting that net, and its
  # marker report must come out empty.
  foreach net [dict values $pass_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  set drc_report $::env(REPORTS_DIR)/7_antenna_diodes_drc_$pass.rpt
  detailed_route -output_drc $drc_report -verbose 1
  if {[file exists $drc_report] && [file size $drc_report] > 0} {
    utl::error FLW 959 "Antenna diodes: the detailed route of pass $pass left violations ($drc_report)"
  }

  set open {}
  foreach name [eco_nets_without_wires] {
    if {$name ni $open_before} {
      lappend open $name
    }
  }
  if {[llength $open] > 0} {
    utl::error FLW 960 "Antenna diodes: [llength $open] nets have no wire after the detailed route of pass $pass, first [lindex $open 0]"
  }

  # The whole design read again: every gate under the share, and no net
  # over the limit, ends the passes
  set after_report $::env(REPORTS_DIR)/7_antenna_diodes_after_$pass.log
  check_antennas -verbose -report_file $after_report
  set after [antenna_ratios $after_report $limits]
  set violations_after [ant::antenna_violation_count]
  set over {}
  set selected {}
  dict for {pin entry} $after {
    lassign $entry net master ratio layer limit
    if {$layer ne "" && $ratio >= $share / 100.0 * $limit} {
      lappend over "$pin [format %.2f $ratio] on $layer"
      lappend selected $pin
    }
  }
  utl::info FLW 955 [format "Antenna diodes: pass %d placed %d diodes on %d nets; after its route %d gate pins at or over %s%%, %d nets over the limit" \
    $pass [llength [lsearch -all -index 3 $diodes $pass]] [dict size $pass_nets] [llength $over] $share $violations_after]
  if {[llength $over] == 0 && $violations_after == 0} {
    break
  }
}

# ============================================================================
# Report
# ============================================================================

set channel [open $report_path w]
puts $channel [format "%-72s %-16s %4s %8s %-9s %8s %-9s %8s %9s %-18s %8s" \
  pin master pass before layer after layer highest required diode distance_um]
foreach item $diodes {
  lassign $item diode iterm pin pass_placed
  lassign [dict get $before $pin] net master ratio layer limit
  if {![dict exists $after $pin]} {
    utl::error FLW 961 "Antenna diodes: pin $pin is not in the check after routing"
  }
  lassign [dict get $after $pin] net_after master_after ratio_after layer_after limit_after highest required
  lassign [$iterm getAvgXY] found x y
  set box [$diode getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
  puts $channel [format "%-72s %-16s %4d %8.2f %-9s %8.2f %-9s %8.2f %9.2f %-18s %8.1f" \
    $pin $master $pass_placed $ratio [expr {$layer eq "" ? "none" : $layer}] $ratio_after \
    [expr {$layer_after eq "" ? "none" : $layer_after}] $highest $required [$diode getName] $distance]
}
puts $channel "diodes placed: [llength $diodes] on [dict size $repaired_nets] nets in [expr {min($pass, $max_passes)}] passes"
puts $channel "gate pins at or over the share after routing: [llength $over]"
puts $channel "nets over the limit: $violations_before before, $violations_after after"
close $channel
set channel [open $report_path]
puts [read $channel]
close $channel

# A net over the limit fails the sign-off's antenna check and stops the
# step. A gate between the share and the limit after the last pass is
# under the limit in OpenROAD's count and is left to the strict probe.
if {$violations_after > 0} {
  utl::error FLW 963 "Antenna diodes: $violations_after nets break the antenna limit after $max_passes passes"
}
if {[llength $over] > 0} {
  utl::warn FLW 962 "Antenna diodes: [llength $over] gate pins stay at or over $share% after $max_passes passes, first [lindex $over 0]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db  $::env(RESULTS_DIR)/eco_${round}_in.odb
write_sdc $::env(RESULTS_DIR)/eco_${round}_in.sdc
