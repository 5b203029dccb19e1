# ----------------------------------------------------------------------------
# pad_list.tcl  Pad list of the final layout as reStructuredText
# ----------------------------------------------------------------------------

read_db $::env(VIEWS_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

proc grouped {number} {
  regsub -all {(\d)(?=(\d{3})+\.)} $number {\1,}
}

# ============================================================================
# Pads and bond pads
# ============================================================================

set pads      {}
set bond_pads {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match PAD_* $type] && $type ne "PAD_SPACER"} {
    lappend pads $inst
  } elseif {$type eq "COVER"} {
    lappend bond_pads $inst
  }
}
if {[llength $pads] == 0 || [llength $pads] != [llength $bond_pads]} {
  error "[llength $pads] pads and [llength $bond_pads] bond pads in $::env(VIEWS_ODB)"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Side of the die edge nearest to the pad
proc pad_side {inst} {
  set box [$inst getBBox]
  set gaps [list \
    west  [expr {[$box xMin] - [$::die xMin]}] \
    east  [expr {[$::die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$::die yMin]}] \
    north [expr {[$::die yMax] - [$box yMax]}]]
  set side  {}
  set least {}
  foreach {name gap} $gaps {
    if {$least eq "" || $gap < $least} {
      set side  $name
      set least $gap
    }
  }
  return $side
}

proc nearest_bond_pad {inst} {
  lassign [centre $inst] x y
  set best {}
  foreach bond $::bond_pads {
    lassign [centre $bond] bond_x bond_y
    set distance [expr {hypot($bond_x - $x, $bond_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best          $bond
      set best_distance $distance
    }
  }
  return $best
}

# A rail is a core rail where it reaches any core cell or macro
proc core_rail {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] in {CORE BLOCK}} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# One row a pad
# ============================================================================

set rows {}
set rail_class {}
foreach inst $pads {
  set master [$inst getMaster]
  set side   [pad_side $inst]
  set bond   [nearest_bond_pad $inst]
  set net    [[lindex [$bond getITerms] 0] getNet]
  if {$net eq "NULL"} {
    error "bond pad [$bond getName] of [$inst getName] is not connected"
  }

  # Port of the bond pad's net, or the supply net itself
  set name      [$net getName]
  set direction {}
  foreach bterm [$net getBTerms] {
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
  }
  set signal_type [$net getSigType]
  if {$signal_type in {POWER GROUND}} {
    set direction [string tolower $signal_type]
    if {![dict exists $rail_class $name]} {
      dict set rail_class $name [expr {[core_rail $net] ? "core" : "IO"}]
    }
  }

  # A pad cell with a data and an enable input drives a tri-state output
  set cell_inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      incr cell_inputs
    }
  }
  if {$direction eq "output" && $cell_inputs > 1} {
    set direction "tri-state output"
  }

  set drive {}
  if {[regexp {(\d+)mA} [$master getName] -> current]} {
    set drive "$current mA"
  }

  lassign [centre $bond] x y
  set along [expr {$side in {west east} ? $y : $x}]
  lappend rows [dict create side $side along $along x [microns $x] y [microns $y] \
                  cell [$master getName] name $name direction $direction drive $drive \
                  type $signal_type]
}

# ============================================================================
# Places and supply pairs
# ============================================================================

# Places count from the lower or left end of each side. On each side the
# n-th power pad of a class pairs with the n-th ground pad of that class.
set side_order {west north east south}
set ordered {}
set pairs {}
foreach side $side_order {
  set on_side [lsort -integer -index 1 [lmap row $rows {
    if {[dict get $row side] ne $side} continue
    list $row [dict get $row along]
  }]]
  set place 0
  set count {}
  foreach entry $on_side {
    set row [lindex $entry 0]
    dict set row place [incr place]
    if {[dict get $row type] in {POWER GROUND}} {
      set class [dict get $rail_class [dict get $row name]]
      set key "$class [dict get $row type]"
      dict incr count $key
      set index [dict get $count $key]
      dict set row supply "$class $index"
      dict lappend pairs "$side $class" $index
    }
    lappend ordered $row
  }
}

set rows {}
foreach row $ordered {
  if {![dict exists $row supply]} {
    set side  [dict get $row side]
    set parts {}
    foreach class {IO core} {
      if {[dict exists $pairs "$side $class"]} {
        lappend parts "$class [join [lsort -integer -unique [dict get $pairs "$side $class"]] {, }]"
      }
    }
    dict set row supply [join $parts " and "]
  }
  lappend rows $row
}

# ============================================================================
# Document
# ============================================================================

set columns {
  side      side
  place     place
  x         "x (um)"
  y         "y (um)"
  cell      "pad cell"
  name      "port or net"
  direction direction
  drive     drive
  supply    "supply pairs"
}

set widths {}
foreach {key title} $columns {
  set width [string length $title]
  foreach row $rows {
    set width [expr {max($width, [string length [dict get $row $key]])}]
  }
  dict set widths $key $width
}

proc table_line {cells} {
  set line {}
  foreach {key title} $::columns cell $cells {
    append line [format "%-*s  " [dict get $::widths $key] $cell]
  }
  string trimright $line
}

set rule [table_line [lmap {key title} $columns {string repeat = [dict get $widths $key]}]]

set per_side [lmap side $side_order {
  llength [lsearch -all -exact [lmap row $rows {dict get $row side}] $side]
}]
if {[llength [lsort -unique $per_side]] == 1} {
  set spread "[lindex $per_side 0] on each side"
} else {
  set spread [join [lmap side $side_order count $per_side {string cat "$count on the $side side"}] ", "]
}

# Paragraphs wrapped at 78 columns
proc paragraph {channel text} {
  set line {}
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 78} {
      puts $channel $line
      set line $word
    } elseif {$line eq ""} {
      set line $word
    } else {
      append line " $word"
    }
  }
  puts $channel $line
  puts $channel ""
}

set title "Lualaba-TRK pad list"
set output [open $::env(VIEWS_OUTPUT) w]
puts $output [string repeat = [string length $title]]
puts $output $title
puts $output [string repeat = [string length $title]]
puts $output ""

paragraph $output "Lualaba-TRK has [llength $rows] pads in one ring, $spread, on a die of
  [grouped [microns [$die dx]]] x [grouped [microns [$die dy]]] um. The four rails of the ring run through all pad,
  filler and corner cells, and each supply pad feeds the whole ring. The supply pairs on a pad's
  own side lie nearest to it."

paragraph $output "The table is generated from the final layout database by
  scripts/views/pad_list.tcl (make pad-list) and is not edited by hand."

puts $output "1 Pads"
puts $output "======"
puts $output ""

paragraph $output "The following table lists every pad by side, with its place counted from the
  lower or left end of the side and the centre of its bond pad. The supply pairs of a supply pad
  name its own pair, and those of a signal pad the IO and core pairs on its side, numbered from
  the same end."

puts $output $rule
puts $output [table_line [lmap {key title} $columns {set title}]]
puts $output $rule
foreach row $rows {
  puts $output [table_line [lmap {key title} $columns {dict get $row $key}]]
}
puts $output $rule
close $output
