# ----------------------------------------------------------------------------
# pad_ring.tcl  Pad ring of 14 places a side
# ----------------------------------------------------------------------------

# Places from the lower or left end of each side. A signal is named by its
# port, a supply pad by its kind and index on that side.
set pad_order {
  west  {iovdd_0 iovss_0 vdd_0 vss_0 fe_en fe_q[0] fe_q[1] fe_clk fe_i[1] fe_i[0]
         vss_1 vdd_1 iovss_1 iovdd_1}
  north {iovdd_0 iovss_0 vdd_0 vss_0 bist_start time_mark core_clk rst_n bist_done bist_fail
         vss_1 vdd_1 iovss_1 iovdd_1}
  east  {iovdd_0 iovss_0 vdd_0 vss_0 epoch_stb irq spi_miso spi_mosi spi_cs_n spi_sck
         vss_1 vdd_1 iovss_1 iovdd_1}
  south {iovdd_0 vdd_0 scan_in[0] scan_out[0] scan_in[1] scan_out[1] test_mode scan_en
         scan_in[2] scan_out[2] scan_in[3] scan_out[3] vss_0 iovss_0}
}

set supply_masters {
  vdd   sg13g2_IOPadVdd
  vss   sg13g2_IOPadVss
  iovdd sg13g2_IOPadIOVdd
  iovss sg13g2_IOPadIOVss
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Pad supplies
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Pad rows
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite  -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# Pad of a port, through the port's net
proc pad_of_port {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm == "NULL"} {
    utl::error FLW 910 "Pad ring: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 911 "Pad ring: port $port reaches no pad"
}

# Supply pad of a kind, side and index, by master and instance name
proc supply_pad {block master side index} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == $master
        && [regexp "_${side}_${index}\$" [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 912 "Pad ring: no $master pad numbered $index on the $side side"
}

# Equal places along each side
set die         [$block getDieArea]
set die_side    [expr {double([$die dx]) / $dbu}]
set ring_start  [expr {$io_offset + $::env(IO_LENGTH)}]
set place_pitch [expr {($die_side - 2 * $ring_start) / 14.0}]

set placed 0
foreach {side names} $pad_order {
  set row IO_[string toupper $side]
  set position 0
  foreach name $names {
    if {[regexp {^(iovdd|iovss|vdd|vss)_(\d+)$} $name -> kind index]} {
      set inst [supply_pad $block [dict get $supply_masters $kind] $side $index]
    } else {
      set inst [pad_of_port $block $name]
    }
    set width  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set centre [expr {$ring_start + ($position + 0.5) * $place_pitch}]
    set origin [expr {round(($centre - $width / 2.0) / 0.005) * 0.005}]
    place_pad -row $row -location $origin [$inst getName]
    incr position
    incr placed
  }
}

set pad_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad]} {
    incr pad_count
  }
}
if {$placed != $pad_count} {
  utl::error FLW 913 "Pad ring: $placed places for $pad_count pads"
}

# Corners, fillers and bond pads
place_corners sg13g2_Corner
set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

set bonded {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend bonded [$inst getName]
  }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) $bonded \
  -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
remove_io_rows

utl::info FLW 914 [format "Pad ring: %d pads, %.2f um apart" $placed $place_pitch]
