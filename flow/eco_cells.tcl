# ----------------------------------------------------------------------------
# eco_cells.tcl  Cells and clock repeater chains made in an ECO session
# ----------------------------------------------------------------------------

# Procedures of the ECO rounds (eco.tcl, eco_route.tcl, eco_extract.tcl):
# parasitics extracted in a session of their own, cells and clock repeater
# chains made in the database (since insert_buffer stops on a database whose
# rows the detailed placer has not read, SIGFPE), and the legalisation and
# routing of what changed.

proc eco_buffer {master_name name net_type driven location} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set db_net [[lindex $driven 0] getNet]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
  $inst setPlacementStatus PLACED
  set out_net [odb::dbNet_create $block "${name}_net"]
  $out_net setSigType $net_type
  foreach iterm $driven {
    $iterm disconnect
    $iterm connect $out_net
  }
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      set input $iterm
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set output $iterm
    }
  }
  $output connect $out_net
  $input connect $db_net
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  return $inst
}

proc eco_location {pins} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
}

# Macro outlines in um
proc eco_macro_boxes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $boxes
}

# Path from one point to another with one vertical leg beside the macro
# that the straight route would cross, on the side nearer to both ends
proc eco_detour_path {from to macro_boxes clearance} {
  lassign $from x0 y0
  lassign $to x1 y1
  set path [list $from]
  foreach box $macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if {max($x0, $x1) < $mx0 || min($x0, $x1) > $mx1 || max($y0, $y1) < $my0 || min($y0, $y1) > $my1} {
      continue
    }
    set left   [expr {$mx0 - $clearance}]
    set right  [expr {$mx1 + $clearance}]
    set middle [expr {($x0 + $x1) / 2.0}]
    set side   [expr {abs($middle - $left) <= abs($middle - $right) ? $left : $right}]
    lappend path [list $side $y0] [list $side $y1]
    break
  }
  lappend path $to
  return $path
}

# Points every step um along a path, the first one step from its start
proc eco_points_along {path step} {
  set points {}
  set carried 0.0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] x0 y0
    lassign [lindex $path $i] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length <= 0.0} {
      continue
    }
    set position [expr {$step - $carried}]
    while {$position < $length} {
      set fraction [expr {$position / $length}]
      lappend points [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
      set position [expr {$position + $step}]
    }
    set carried [expr {$length - ($position - $step)}]
  }
  return $points
}

# Splits a clock net: its loads are grouped by place (a load joins the
# first group whose centre lies within cluster_radius um), and each group
# that holds a slow load and lies over near_distance um from the driver
# gets a chain of repeaters (master, sg13g2_buf_16 unless given), one every
# 250 um along a path round the macros, the last at the group's centre,
# driving the group; a near group with a slow load and a driver other than
# the repeater's master gets one repeater beside the driver. A signal net
# is split the same way (net_type SIGNAL, its own master and name prefix).
# Returns the new nets; counter_name counts the repeaters.
proc clock_chain_split {net driver loads slow_loads counter_name
                        {master sg13g2_buf_16} {net_type CLOCK} {prefix eco_clock_repeater}} {
  upvar 1 $counter_name counter
  set block [ord::get_db_block]
  set cluster_radius 120.0
  set near_distance  150.0
  set step           250.0
  set clearance      15.0
  set start [eco_location [list $driver]]

  # Groups: centre x, centre y, loads
  set groups {}
  foreach iterm $loads {
    lassign [eco_location [list $iterm]] x y
    set joined 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] cx cy members
      if {abs($x - $cx) + abs($y - $cy) <= $cluster_radius} {
        lappend members $iterm
        set n [llength $members]
        set cx [expr {$cx + ($x - $cx) / $n}]
        set cy [expr {$cy + ($y - $cy) / $n}]
        lset groups $i [list $cx $cy $members]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $x $y [list $iterm]]
    }
  }

  set macro_boxes [eco_macro_boxes]
  set new_nets {}
  foreach group $groups {
    lassign $group cx cy members
    set slow 0
    foreach iterm $members {
      if {$iterm in $slow_loads} {
        set slow 1
      }
    }
    if {!$slow} {
      continue
    }
    set distance [expr {abs($cx - [lindex $start 0]) + abs($cy - [lindex $start 1])}]
    if {$distance <= $near_distance} {
      # Near loads of a weak driver (a clock mux or gate) get one repeater
      # beside the driver
      set driver_master [[[$driver getInst] getMaster] getName]
      if {$driver_master ne $master} {
        set name "${prefix}_$counter"
        eco_buffer $master $name $net_type $members $start
        lappend new_nets [$block findNet "${name}_net"]
        incr counter
        utl::info FLW 986 [format "ECO: a repeater beside %s (%s) drives %d near loads of %s" \
          [[$driver getInst] getName] $driver_master [llength $members] [$net getName]]
        continue
      }
      utl::warn FLW 984 [format "ECO: slow loads on %s lie %.0f um from the driver; left as they are" \
        [$net getName] $distance]
      continue
    }
    set points [eco_points_along [eco_detour_path $start [list $cx $cy] $macro_boxes $clearance] $step]
    # The last repeater stands at the group's centre
    if {[llength $points] > 0} {
      lassign [lindex $points end] lx ly
      if {abs($lx - $cx) + abs($ly - $cy) > 30.0} {
        lappend points [list $cx $cy]
      }
    } else {
      set points [list [list $cx $cy]]
    }
    set driven $members
    foreach point [lreverse $points] {
      set name "${prefix}_$counter"
      set inst [eco_buffer $master $name $net_type $driven $point]
      lappend new_nets [$block findNet "${name}_net"]
      set driven [list [$inst findITerm A]]
      incr counter
    }
    utl::info FLW 985 [format "ECO: %d %s repeaters on %s to %d loads at (%.0f, %.0f) um" \
      [llength $points] [string tolower $net_type] [$net getName] [llength $members] $cx $cy]
  }
  return $new_nets
}

# ============================================================================
# Parasitics
# ============================================================================

# Capacitance scales of the corners, as in the sign-off's corner
# parasitics (the extraction rules are nominal; resistance is kept)
set ::eco_cap_scale [dict create slow 1.12 fast 0.88]

# Cut resistances of the technology LEF: the platform's set_layer_rc
# gives the router's estimate its own values, which extraction must not
# take
proc eco_cut_resistances {} {
  set lef "$::env(PLATFORM_DIR)/lef/sg13g2_tech.lef"
  set layer ""
  set type ""
  set channel [open $lef]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set type ""
    } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind]} {
      set type $kind
    } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if {$tech_layer ne "NULL"} {
        $tech_layer setResistance $ohms
      }
      set type ""
    }
  }
  close $channel
}

# Extraction runs in a session of its own (eco_extract.tcl): a detailed
# route after extract_parasitics in the same session stopped with DRT-1010
# (non-orthogonal wires at macro pins). The session that repairs reads the
# written extraction, its capacitance scaled to each corner.
proc eco_extract {spef} {
  eco_cut_resistances
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

# Nets of an extraction whose pins do not form one resistor network
# (flow/spef_split.py), which the sign-off's parasitics check fails as
# partial parasitics. In the clean-checkout run of 1f2adb1 the routed
# database had two, both spare tie nets of 31 pins, where a via landed in
# the middle of a Metal2 segment and the extraction joined it to one half
# only; the layout's own wires were whole, the extracted network was not.
set ::eco_spef_split [file join [file dirname [info script]] spef_split.py]
proc eco_split_nets {raw} {
  if {[catch {exec python3 $::eco_spef_split $raw 2>@ stderr} output]} {
    utl::error FLW 990 "ECO: spef_split.py failed on $raw: $output"
  }
  return [split [string trim $output] "\n"]
}

proc eco_read_spef {raw} {
  dict for {corner scale} $::eco_cap_scale {
    set spef "[file rootname $raw]_${corner}.spef"
    set in  [open $raw]
    set out [open $spef w]
    set scaled 0
    while {[gets $in line] >= 0} {
      if {!$scaled && [regexp {^\*C_UNIT\s+1\s+PF} $line]} {
        set line "*C_UNIT $scale PF"
        set scaled 1
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$scaled} {
      utl::error FLW 980 "ECO: no *C_UNIT 1 PF line in $raw"
    }
    read_spef -corner $corner $spef
  }
}

proc report_slack {label} {
  foreach corner {slow fast} {
    utl::info FLW 970 [format "ECO %s: %s corner setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
      $label $corner \
      [sta::worst_slack -max -corner $corner] \
      [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] \
      [sta::total_negative_slack -min -corner $corner]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# ============================================================================
# Legalise and route the changed nets
# ============================================================================

# A cell's master, place and the nets on its signal pins: a pin swap or a
# removed buffer changes only the nets
proc eco_signature {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      lappend nets "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# Fillers out, and every cell's signature kept
proc eco_snapshot {} {
  remove_fillers
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [eco_signature $inst]
  }
  return $before
}

proc eco_route {names tag} {
  set block [ord::get_db_block]
  set missing 0
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      incr missing
      continue
    }
    lappend nets $net
  }
  if {$missing > 0} {
    utl::error FLW 978 "ECO $tag: $missing changed nets not found"
  }
  # A net that the repair session made has no wire, and the incremental
  # router of a new session never took such a net as its work: the second
  # and third rounds left 125 and 1,011 of them open. The changed nets lose
  # their wires, and a whole global route gives every net a guide; the
  # detailed route keeps the standing wires and routes the rest.
  set unrouted [llength [eco_nets_without_wires]]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 977 "ECO $tag: [llength $names] changed nets, $unrouted nets without wires before"

  global_route
  set route_args [list -output_drc $::env(REPORTS_DIR)/7_${tag}_drc.rpt -verbose 1]
  detailed_route {*}$route_args

  # Rerouted nets can break the antenna rules again. The margin of 10% is
  # that of the global route's repair: on the layout of the clean-checkout
  # run of 7fb8de8, the kit's deck without diode credit read 201.7 and 202.1
  # against 200 at two gates (a delay cell and an a22oi in the discriminator).
  set antenna_rounds 1
  if {[repair_antennas -ratio_margin 10]} {
    detailed_route {*}$route_args
  }
  while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas -ratio_margin 10
    detailed_route {*}$route_args
    incr antenna_rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/7_${tag}_antennas.log

  set open [eco_nets_without_wires]
  if {[llength $open] > 0} {
    utl::error FLW 968 "ECO $tag: [llength $open] nets have no wire after the detailed route, first [lindex $open 0]"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# Signal and clock nets of two or more pins that have no wire
proc eco_nets_without_wires {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] != "NULL" ||
        [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    lappend names [$net getName]
  }
  return $names
}


# Unchanged cells are locked around the legalisation, so only new, resized
# and moved cells move (before: instance name to eco_signature, or "moved"
# for a cell that must move). A cell whose master and place stayed and whose
# connections changed gives only the nets on its changed pins: a tie cell
# moved beside a memory pin then reroutes that pin's net, not every net of
# the memory. repair_timing stopped with GRT-0703 on a routed database when
# the router's incremental mode was on, so the routing is a session of its
# own (eco_route.tcl).
proc eco_legalise_nets {before} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set new [eco_signature $inst]
    if {[dict exists $before $name]} {
      set old [dict get $before $name]
      if {$old eq $new} {
        continue
      }
      if {[lrange $old 0 1] eq [lrange $new 0 1]} {
        set old_pins [lindex $old 2]
        set new_pins [lindex $new 2]
        foreach pin [concat $old_pins $new_pins] {
          if {$pin in $old_pins && $pin in $new_pins} {
            continue
          }
          set net [$block findNet [lindex [split $pin =] 1]]
          if {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
            dict set changed [$net getName] 1
          }
        }
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
  return [dict keys $changed]
}

# Tie cells beside their loads: a tie cell that the placer put far from a
# memory pin drives a long constant net whose edge the sign-off still
# judges (1.8 ns at a state memory's A_BIST_BM pin, 0.66 pF from 600 um
# away). Each group of loads (within 20 um) over 15 um from its tie cell
# gets a tie cell of its own beside it; a tie cell left with no load goes.
# The spare clusters' tie cells are dont_touch and stay as placed.
proc eco_tie_cells {round} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set made 0
  set removed 0
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo} && ![$inst isDoNotTouch]} {
      lappend ties $inst
    }
  }
  foreach tie $ties {
    set master [[$tie getMaster] getName]
    set output ""
    foreach iterm [$tie getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] != "NULL"} {
        set output $iterm
      }
    }
    if {$output eq ""} {
      continue
    }
    set net [$output getNet]
    lassign [eco_location [list $output]] tx ty
    set groups {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      lassign [eco_location [list $iterm]] x y
      set joined 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] cx cy members
        if {abs($x - $cx) + abs($y - $cy) <= 20.0} {
          lappend members $iterm
          lset groups $i [list $cx $cy $members]
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend groups [list $x $y [list $iterm]]
      }
    }
    foreach group $groups {
      lassign $group cx cy members
      if {abs($cx - $tx) + abs($cy - $ty) <= 15.0} {
        continue
      }
      set name "eco${round}_tie_$made"
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      $inst setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
      $inst setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block "${name}_net"]
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $new_net
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
          $iterm connect $new_net
        }
      }
      [$inst findITerm VDD] connect [$block findNet VDD]
      [$inst findITerm VSS] connect [$block findNet VSS]
      incr made
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr removed
    }
  }
  utl::info FLW 969 "ECO: $made tie cells beside their loads, $removed tie cells removed"
}

# ============================================================================
# Round figures
# ============================================================================

# Pins over a slew or capacitance limit at either corner (check max_slew or
# max_capacitance), as {core pad}: the bond-side pins of the output pads
# (sg13g2_IOPad*, pin pad) count apart. Their Liberty limits lie below any
# board load, and the sign-off judges them by their pad list, not by the
# Liberty limit; counted with the core's pins they kept every round from
# reading clean. The count of the violator report must equal the timer's own
# count, and a line that does not parse stops the round.
proc eco_limit_misses {check} {
  sta::redirect_string_begin
  report_check_types -$check -violators -digits 4
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^(max|min) (slew|capacitance)$} $line] ||
        [regexp {^Pin\s+Limit\s} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin]} {
      utl::error FLW 961 "ECO: line of the $check report not read: $line"
    }
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
  if {$check eq "max_slew"} {
    set count [sta::max_slew_violation_count]
  } else {
    set count [sta::max_capacitance_violation_count]
  }
  if {[llength $pins] != $count} {
    utl::error FLW 960 "ECO: $check report lists [llength $pins] pins, the timer counts $count"
  }
  set core 0
  set pad 0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] &&
        [[$iterm getMTerm] getName] eq "pad"} {
      incr pad
    } else {
      incr core
    }
  }
  return [list $core $pad]
}

# Setup at the slow corner, hold at the worse corner, the core's pins over
# a slew, capacitance or fanout limit at either corner, and the output
# pads' bond-side pins over theirs (slew_pads, capacitance_pads), which do
# not count as a miss
proc eco_figures {} {
  set hold [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
  lassign [eco_limit_misses max_slew] slew slew_pads
  lassign [eco_limit_misses max_capacitance] capacitance capacitance_pads
  return [dict create \
    setup            [format %.3f [sta::worst_slack -max -corner slow]] \
    hold             [format %.3f $hold] \
    slew             $slew \
    capacitance      $capacitance \
    fanout           [eco_fanout_misses] \
    slew_pads        $slew_pads \
    capacitance_pads $capacitance_pads]
}

# Driver pins over their fanout limit, with the loads on antenna diodes left
# aside as the sign-off leaves them. In the clean-checkout run of 1f2adb1 the
# inputs of rounds 3 and 4 each held one such pin, fanout45002/X with nine
# loads of which two were the diodes of the previous round's antenna repair;
# the round then repaired again for a miss that the sign-off does not count.
proc eco_fanout_misses {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set report [sta::redirect_string_end]
  set listed 0
  set parsed 0
  set misses 0
  foreach line [split $report "\n"] {
    if {[string first "(VIOLATED)" $line] < 0} {
      continue
    }
    incr listed
    if {![regexp {^(\S+)\s+([0-9]+)\s+([0-9]+)\s+(?:-?[0-9.]+\s+)?\(VIOLATED\)} $line -> pin limit fanout]} {
      continue
    }
    incr parsed
    set diodes 0
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == input"] {
      if {[get_property [get_cells -of_objects $load] ref_name] eq "sg13g2_antennanp"} {
        incr diodes
      }
    }
    if {$fanout - $diodes > $limit} {
      incr misses
    }
  }
  if {$parsed != $listed} {
    utl::error FLW 917 "ECO: [expr {$listed - $parsed}] of $listed fanout violations could not be read"
  }
  return $misses
}

# A round gained if a setup or hold slack under its target moved up by 1 ps or
# more, or fewer core pins are over their slew and capacitance limits. In a
# rerun of rounds 2 and 3 on the routed database of the clean-checkout run
# of 7fb8de8, hold rose from -0.011 ns (round 3's input) to -0.004 ns
# (round 4's), which the earlier rule (10 ps) read as no gain. ECO_ROUNDS
# bounds the rounds.
proc eco_gained {previous current target} {
  set electrical_before [expr {[dict get $previous slew] + [dict get $previous capacitance]}]
  set electrical_after  [expr {[dict get $current slew] + [dict get $current capacitance]}]
  set gained [expr {$electrical_after < $electrical_before}]
  foreach figure {setup hold} {
    set before [dict get $previous $figure]
    set after  [dict get $current $figure]
    if {$before < $target && $after >= $before + 0.001} {
      set gained 1
    }
  }
  return $gained
}

# ============================================================================
# Well strip one row beyond each macro end
# ============================================================================

# The strip of grt_fixes.tcl covers the macro's own rows; a cell in the row
# below the west state memory still stood 1.7 um from the macro's NWell at
# its corner (NW.b1). The strip is extended by a row at both ends. Returns
# the cells in it, which must move.
proc eco_well_strip {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set well_strip [expr {round(2.2 * $dbu)}]
  set strip_boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach {x0 x1} [list [expr {[$box xMin] - $well_strip}] [$box xMin] [$box xMax] [expr {[$box xMax] + $well_strip}]] {
      foreach {y0 y1} [list [expr {[$box yMin] - $row_height}] [$box yMin] [$box yMax] [expr {[$box yMax] + $row_height}]] {
        odb::dbBlockage_create $block $x0 $y0 $x1 $y1
        lappend strip_boxes [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set strip_cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    foreach area $strip_boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend strip_cells [$inst getName]
        break
      }
    }
  }
  utl::info FLW 972 "ECO: well strip extended at [llength $strip_boxes] macro corners, [llength $strip_cells] cells in it move"
  return $strip_cells
}

# ============================================================================
# Clock nets with slow loads
# ============================================================================

# The clock repeaters of grt_fixes.tcl judge slew at the global-route
# estimate and drive all far loads of a net from one chain: on the
# extraction, an fe_clk repeater reached a leaf buffer 500 um south of its
# other loads (2.0 ns edge, 1.4 ns in that leaf). Each clock net with a load
# over limit ns at the slow corner (the sign-off limit is 150 ps at the
# typical corner) has its loads grouped by place, and each far group with a
# slow load gets its own chain of repeaters from the driver. The sign-off
# judges the slew at clock pins (registers, clock gates, macros) only, so a
# tree buffer's input counts as slow only over buffer_limit ns: in a rerun
# of rounds 2 and 3 on the routed database of the clean-checkout run of
# 7fb8de8, round 3 put 30 repeaters on 11
# clock nets, most of them ahead of the buf_16 inputs of the previous round's
# repeaters (0.15 to 0.24 ns at the slow corner), and after that round's
# routing every clock load over 0.15 ns was a buffer's input. Each such
# repeater moves the clock edge at the registers below it, which the round's
# hold repair, done before, does not see.
proc eco_clock_repeaters {limit {prefix eco_clock_repeater} {buffer_limit 0.40}} {
  set block [ord::get_db_block]
  set repeaters 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set timer_net [get_nets -quiet [$net getName]]
    if {$timer_net eq ""} {
      utl::error FLW 982 "ECO: clock net [$net getName] not found by the timer"
    }
    set driver ""
    set loads {}
    set slow_loads {}
    foreach pin [get_pins -quiet -of_objects $timer_net] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set io [[$iterm getMTerm] getIoType]
      if {$io eq "OUTPUT"} {
        set driver $iterm
      } elseif {$io eq "INPUT"} {
        lappend loads $iterm
        set slew [get_property $pin slew_max]
        if {$slew ne "" && (($slew > $limit && [get_property $pin is_clock]) || $slew > $buffer_limit)} {
          lappend slow_loads $iterm
          utl::info FLW 973 [format "ECO: clock load %s at %.3f ns (slow) on %s" \
            [get_full_name $pin] $slew [$net getName]]
        }
      }
    }
    if {[llength $slow_loads] == 0 || $driver eq ""} {
      continue
    }
    if {[string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[llength [clock_chain_split $net $driver $loads $slow_loads repeaters sg13g2_buf_16 CLOCK $prefix]] > 0} {
      incr nets
    }
  }
  utl::info FLW 974 "ECO: $repeaters clock repeaters on $nets clock nets"
}

# ============================================================================
# Signal nets with slow loads
# ============================================================================

# Pins of the timer's limit report (max_slew or max_capacitance) whose value
# exceeds fraction of their limit, as a list of {pin limit value}. The
# report lists pins by slack; max_count pins must reach past the last pin
# over the fraction, or the list would be cut short.
proc eco_limit_pins {check fraction max_count} {
  sta::redirect_string_begin
  report_check_types -$check -max_count $max_count -digits 4
  set report [sta::redirect_string_end]
  set pins {}
  set listed 0
  set last_over 0
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin limit value slack]} {
      continue
    }
    incr listed
    if {$value > $fraction * $limit} {
      lappend pins [list $pin $limit $value]
      set last_over $listed
    }
  }
  if {$listed == 0} {
    utl::error FLW 963 "ECO: no pin read from the $check report"
  }
  if {$last_over == $listed} {
    utl::error FLW 962 "ECO: the $check report of $max_count pins ends on a pin over [expr {$fraction * 100}]% of its limit"
  }
  return $pins
}

# The resizer judges a net by its own estimate, so a net that the router
# made long (a detour round the macros, or a driver that placement-stage
# repair left far from its loads) keeps its slew on the extraction however
# often repair runs: the first clean-checkout run ended with 27 sample-
# buffer and 4 state-memory inputs at 0.74 to 2.77 ns against 0.595 ns, and
# five cell inputs over 2.507 ns, on nets of 0.7 to 0.9 pF. Each signal net
# with a load over slew_fraction of its slew limit, or a driver over
# cap_fraction of its capacitance limit, on the extraction, is split as a
# clock net is
# (clock_chain_split): sg13g2_buf_8 repeaters every 250 um from the driver
# to each far group of slow loads, the last beside the group, so that no
# new net is longer than a repeater step and its detour. A pad pin is left
# to the pad's own budget; a tie cell's net to eco_tie_cells.
proc eco_signal_repeaters {slew_fraction cap_fraction round} {
  set block [ord::get_db_block]
  set slow [dict create]
  foreach item [eco_limit_pins max_slew $slew_fraction 5000] {
    lassign $item name limit value
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    dict lappend slow [$net getName] $iterm
    utl::info FLW 961 [format "ECO: load %s at %.3f ns against %.3f ns on %s" $name $value $limit [$net getName]]
  }
  foreach item [eco_limit_pins max_capacitance $cap_fraction 2000] {
    lassign $item name limit value
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getIoType] eq "INPUT"} {
        dict lappend slow [$net getName] $load
      }
    }
    utl::info FLW 961 [format "ECO: driver %s at %.1f fF against %.1f fF on %s" $name \
      [expr {$value * 1000}] [expr {$limit * 1000}] [$net getName]]
  }

  set repeaters 0
  set nets 0
  foreach name [lsort [dict keys $slow]] {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      set io [[$iterm getMTerm] getIoType]
      if {$io eq "OUTPUT"} {
        set driver $iterm
      } elseif {$io eq "INPUT"} {
        lappend loads $iterm
      }
    }
    if {$driver eq ""} {
      utl::warn FLW 960 "ECO: slow net $name has no cell driver; left as it is"
      continue
    }
    set driver_master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_IOPad* $driver_master] || $driver_master in {sg13g2_tiehi sg13g2_tielo}} {
      continue
    }
    set slow_loads [lsort -unique [dict get $slow $name]]
    if {[llength [clock_chain_split $net $driver $loads $slow_loads repeaters \
                    sg13g2_buf_8 SIGNAL eco${round}_slew_repeater]] > 0} {
      incr nets
    }
  }
  utl::info FLW 959 "ECO: $repeaters signal repeaters on $nets signal nets"
}
