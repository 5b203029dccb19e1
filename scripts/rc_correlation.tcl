# ----------------------------------------------------------------------------
# rc_correlation.tcl  Wire estimate against sign-off extraction
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design and corner
# ----------------------------------------------------------------------------
foreach name {RC_ODB RC_SDC RC_SPEF RC_LIBS RC_SETRC RC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "rc_correlation: $name is not set"
  }
}
foreach library $::env(RC_LIBS) { read_liberty $library }
read_db $::env(RC_ODB)
read_sdc $::env(RC_SDC)
source $::env(RC_SETRC)
set_cmd_units -time ns -capacitance fF -resistance kohm

file mkdir $::env(RC_OUT)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set scene [sta::cmd_scene]

set metals {Metal1 Metal2 Metal3 Metal4 Metal5}
set cuts   {Via1 Via2 Via3 Via4}

# ----------------------------------------------------------------------------
# Routed length per layer
# ----------------------------------------------------------------------------
# Index of every layer in the list that drt::route_layer_lengths returns.
foreach layer [concat $metals $cuts] {
  set position($layer) [[$tech findLayer $layer] getNumber]
}
set dbu [$block getDbUnitsPerMicron]

set routed {}
foreach db_net [$block getNets] {
  if {[$db_net getSigType] ni {SIGNAL CLOCK} || [$db_net getWire] eq "NULL"} continue
  if {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]] < 2} continue
  set lengths [drt::route_layer_lengths [$db_net getWire]]
  set row [lmap layer $metals { expr {double([lindex $lengths $position($layer)]) / $dbu} }]
  lappend row {*}[lmap layer $cuts { lindex $lengths $position($layer) }]
  dict set routed [$db_net getName] [list [string tolower [$db_net getSigType]] $row]
}
if {[dict size $routed] == 0} { error "rc_correlation: no routed nets in $::env(RC_ODB)" }

# ----------------------------------------------------------------------------
# Nets to report
# ----------------------------------------------------------------------------
# Per layer, the two longest nets that run mostly on it and two of 300 um to
# 600 um, then the longest clock nets and any net named in RC_NETS.
proc total {row} { tcl::mathop::+ {*}[lrange $row 0 4] }

set ranked [lsort -real -decreasing -index 1 [lmap {name entry} $routed {
  list $name [total [lindex $entry 1]]
}]]
set chosen {}
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set index [lsearch $metals $layer]
  set long 0
  set medium 0
  foreach pair $ranked {
    lassign $pair name length
    lassign [dict get $routed $name] type row
    if {$type ne "signal" || $name in $chosen || [lindex $row $index] <= 0.5 * $length} continue
    if {$long < 2} {
      lappend chosen $name
      incr long
    } elseif {$medium < 2 && $length >= 300 && $length <= 600} {
      lappend chosen $name
      incr medium
    }
    if {$long + $medium == 4} break
  }
}
set found 0
foreach pair $ranked {
  set name [lindex $pair 0]
  if {[lindex [dict get $routed $name] 0] eq "clock"} {
    lappend chosen $name
    if {[incr found] == 3} break
  }
}
if {[info exists ::env(RC_NETS)]} {
  foreach name $::env(RC_NETS) {
    if {![dict exists $routed $name]} { error "rc_correlation: net $name is not routed" }
    if {$name ni $chosen} { lappend chosen $name }
  }
}

# ----------------------------------------------------------------------------
# Per-source readings
# ----------------------------------------------------------------------------
proc driver_pin {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} { return $pin }
  }
  error "rc_correlation: net [get_full_name $net] has no driver"
}

# Delay from the driver to the load with the largest slew, and that slew.
proc wire_timing {net} {
  set driver [driver_pin $net]
  set worst {0 0 {}}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= [lindex $worst 1]} continue
    set delay 0.0
    foreach edge {rise fall} {
      set here  [get_property $pin arrival_max_$edge]
      set there [get_property $driver arrival_max_$edge]
      if {$here ne "" && $there ne ""} { set delay [expr {max($delay, $here - $there)}] }
    }
    set worst [list $delay $slew [get_full_name $pin]]
  }
  return $worst
}

proc capture {source} {
  global routed chosen scene reading
  foreach name [dict keys $routed] {
    set net [get_nets -quiet $name]
    if {$net eq ""} continue
    dict set reading $source $name capacitance [expr {[$net wire_capacitance $scene max] * 1e15}]
    dict set reading $source $name resistance  [expr {[rsz::sum_parasitic_network_resist $net] / 1e3}]
  }
  foreach name $chosen {
    dict set reading $source $name timing [wire_timing [get_nets $name]]
  }
}

# Wire RC for placement in kohm and pF per um.
proc wire_rc {type} {
  global scene
  set key [expr {$type eq "clock" ? "clk" : "signal"}]
  list [expr {[est::wire_${key}_resistance $scene] * 1e-9}] [expr {[est::wire_${key}_capacitance $scene] * 1e6}]
}

set reading {}
estimate_parasitics -placement
capture placement

# The placement estimate keeps no network, so its resistance follows from
# the Steiner length that its capacitance implies.
foreach name [dict keys $routed] {
  if {![dict exists $reading placement $name]} continue
  lassign [wire_rc [lindex [dict get $routed $name] 0]] resistance capacitance
  dict set reading placement $name resistance \
    [expr {[dict get $reading placement $name capacitance] / 1e3 / $capacitance * $resistance}]
}
estimate_parasitics -global_routing
capture global_route
read_spef $::env(RC_SPEF)
capture extracted

# ----------------------------------------------------------------------------
# Routed length times layer RC
# ----------------------------------------------------------------------------
# Per-layer values as set by RC_SETRC, in kohm and pF per um, kohm per cut.
foreach layer $metals {
  set db_layer [$tech findLayer $layer]
  set width [expr {double([$db_layer getWidth]) / $dbu}]
  lappend unit_r [expr {[$db_layer getResistance] / $width / 1e3}]
  lappend unit_c [expr {[$db_layer getCapacitance] * $width}]
}
foreach layer $cuts {
  lappend unit_r [expr {[[$tech findLayer $layer] getResistance] / 1e3}]
}
proc dot {first second} {
  set sum 0.0
  foreach a $first b $second { set sum [expr {$sum + $a * $b}] }
  return $sum
}
foreach name [dict keys $routed] {
  set row [lindex [dict get $routed $name] 1]
  dict set reading layer_rc $name capacitance [expr {[dot [lrange $row 0 4] $unit_c] * 1e3}]
  dict set reading layer_rc $name resistance  [dot $row $unit_r]
}

# ----------------------------------------------------------------------------
# Least-squares fit
# ----------------------------------------------------------------------------
# Solves the normal equations by Gaussian elimination. A column that is empty
# or whose coefficient comes out negative is dropped and the rest refitted.
proc fit {rows targets columns} {
  while {1} {
    set size [llength $columns]
    set matrix {}
    for {set i 0} {$i < $size} {incr i} {
      set line {}
      for {set j 0} {$j <= $size} {incr j} { lappend line 0.0 }
      lappend matrix $line
    }
    foreach row $rows target $targets {
      set picked [lmap column $columns { lindex $row $column }]
      for {set i 0} {$i < $size} {incr i} {
        for {set j 0} {$j < $size} {incr j} {
          lset matrix $i $j [expr {[lindex $matrix $i $j] + [lindex $picked $i] * [lindex $picked $j]}]
        }
        lset matrix $i $size [expr {[lindex $matrix $i $size] + [lindex $picked $i] * $target}]
      }
    }
    set empty {}
    for {set i 0} {$i < $size} {incr i} {
      if {[lindex $matrix $i $i] <= 0} { lappend empty [lindex $columns $i] }
    }
    if {[llength $empty]} {
      set columns [lmap column $columns { if {$column in $empty} continue; set column }]
      if {![llength $columns]} { error "rc_correlation: nothing left to fit" }
      continue
    }
    for {set i 0} {$i < $size} {incr i} {
      set pivot [lindex $matrix $i $i]
      if {abs($pivot) < 1e-30} { error "rc_correlation: singular fit" }
      for {set k 0} {$k < $size} {incr k} {
        if {$k == $i} continue
        set factor [expr {[lindex $matrix $k $i] / $pivot}]
        for {set j $i} {$j <= $size} {incr j} {
          lset matrix $k $j [expr {[lindex $matrix $k $j] - $factor * [lindex $matrix $i $j]}]
        }
      }
    }
    set result {}
    set negative {}
    for {set i 0} {$i < $size} {incr i} {
      set value [expr {[lindex $matrix $i $size] / [lindex $matrix $i $i]}]
      dict set result [lindex $columns $i] $value
      if {$value < 0} { lappend negative [lindex $columns $i] }
    }
    if {![llength $negative]} { return $result }
    if {[llength $negative] == $size} { error "rc_correlation: nothing left to fit" }
    set columns [lmap column $columns { if {$column in $negative} continue; set column }]
  }
}

set rows {}
set wire_cap {}
set wire_res {}
foreach name [dict keys $routed] {
  if {![dict exists $reading extracted $name]} continue
  lappend rows [lindex [dict get $routed $name] 1]
  lappend wire_cap [expr {[dict get $reading extracted $name capacitance] / 1e3}]
  lappend wire_res [dict get $reading extracted $name resistance]
}
set fitted_c [fit $rows $wire_cap {0 1 2 3 4}]
set fitted_r [fit $rows $wire_res {0 1 2 3 4 5 6 7 8}]

# Signal and clock wire RC scale the placement estimate onto the extraction.
# Nets routed at more than 1.5 times their Steiner length are left out.
set fitted_wire {}
set detours 0
foreach type {signal clock} {
  set length_cap 0.0
  set length_res 0.0
  set length_sum 0.0
  foreach name [dict keys $routed] {
    if {[lindex [dict get $routed $name] 0] ne $type} continue
    if {![dict exists $reading placement $name] || ![dict exists $reading extracted $name]} continue
    set steiner [expr {[dict get $reading placement $name capacitance] / 1e3 / [lindex [wire_rc $type] 1]}]
    if {$steiner <= 0} continue
    if {[total [lindex [dict get $routed $name] 1]] > 1.5 * $steiner} { incr detours; continue }
    set length_cap [expr {$length_cap + $steiner * [dict get $reading extracted $name capacitance] / 1e3}]
    set length_res [expr {$length_res + $steiner * [dict get $reading extracted $name resistance]}]
    set length_sum [expr {$length_sum + $steiner * $steiner}]
  }
  dict set fitted_wire $type [list [expr {$length_res / $length_sum}] [expr {$length_cap / $length_sum}]]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set stream [open [file join $::env(RC_OUT) nets.tsv] w]
puts $stream [join [concat net type {*}[lmap layer [concat $metals $cuts] { set layer }] \
  [lmap source {placement global_route layer_rc extracted} { list ${source}_fF ${source}_kohm }]] \t]
foreach name [dict keys $routed] {
  lassign [dict get $routed $name] type row
  set line [list $name $type {*}[lmap value $row { format %.2f $value }]]
  foreach source {placement global_route layer_rc extracted} {
    foreach item {capacitance resistance} {
      lappend line [expr {[dict exists $reading $source $name] ? [format %.4f [dict get $reading $source $name $item]] : "-"}]
    }
  }
  puts $stream [join $line \t]
}
close $stream

set stream [open [file join $::env(RC_OUT) chosen.txt] w]
puts $stream [format "%-44s %-6s %7s %-30s %-12s %8s %8s %8s %8s  %s" \
  net type length "Metal2..Metal5 um" source C_fF R_kohm delay_ns slew_ns load]
foreach name $chosen {
  lassign [dict get $routed $name] type row
  foreach source {placement global_route layer_rc extracted} {
    set capacitance [dict get $reading $source $name capacitance]
    set resistance  [dict get $reading $source $name resistance]
    lassign {- - -} delay slew load
    if {[dict exists $reading $source $name timing]} {
      lassign [dict get $reading $source $name timing] delay slew load
      set delay [format %.3f $delay]
      set slew  [format %.3f $slew]
    }
    if {$source eq "global_route"} { set resistance - } else { set resistance [format %.3f $resistance] }
    puts $stream [format "%-44s %-6s %7.0f %-30s %-12s %8.1f %8s %8s %8s  %s" \
      $name $type [total $row] [join [lmap value [lrange $row 1 4] { format %.0f $value }] /] \
      $source $capacitance $resistance $delay $slew $load]
  }
}
close $stream

set stream [open [file join $::env(RC_OUT) fit.tcl] w]
foreach layer $metals index {0 1 2 3 4} {
  set resistance  [expr {[dict exists $fitted_r $index] ? [dict get $fitted_r $index] : 0.0}]
  set capacitance [expr {[dict exists $fitted_c $index] ? [dict get $fitted_c $index] : 0.0}]
  puts $stream [format "set_layer_rc -layer %-6s -resistance %.5E -capacitance %.5E" $layer $resistance $capacitance]
}
foreach layer $cuts index {5 6 7 8} {
  set resistance [expr {[dict exists $fitted_r $index] ? [dict get $fitted_r $index] : 0.0}]
  puts $stream [format "set_layer_rc -via   %-6s -resistance %.5E" $layer $resistance]
}
foreach type {signal clock} {
  lassign [dict get $fitted_wire $type] resistance capacitance
  puts $stream [format "set_wire_rc -%-6s -resistance %.5E -capacitance %.5E" $type $resistance $capacitance]
}
close $stream

# Totals by source over all nets, relative to the extraction.
foreach source {placement global_route layer_rc extracted} {
  set sum_c($source) 0.0
  set sum_r($source) 0.0
  foreach name [dict keys $routed] {
    if {![dict exists $reading extracted $name] || ![dict exists $reading $source $name]} continue
    set sum_c($source) [expr {$sum_c($source) + [dict get $reading $source $name capacitance]}]
    set sum_r($source) [expr {$sum_r($source) + [dict get $reading $source $name resistance]}]
  }
}
puts "rc_correlation: [dict size $routed] routed nets, $detours detours left out of the wire RC fit"
# The global-route estimate leaves no network to sum resistance over.
foreach source {placement global_route layer_rc} {
  set ratio_r [expr {$source eq "global_route" ? "-" : [format %.3f [expr {$sum_r($source) / $sum_r(extracted)}]]}]
  puts [format "rc_correlation: %-12s C %.3f R %s of extracted" $source [expr {$sum_c($source) / $sum_c(extracted)}] $ratio_r]
}
foreach layer [concat $metals $cuts] index {0 1 2 3 4 5 6 7 8} {
  set line [format "rc_correlation: %-6s R %.3E kohm" $layer [lindex $unit_r $index]]
  if {[dict exists $fitted_r $index]} {
    append line [format " fit %.3E ratio %.2f" [dict get $fitted_r $index] [expr {[lindex $unit_r $index] / [dict get $fitted_r $index]}]]
  }
  if {$index < 5} {
    append line [format ", C %.3E pF" [lindex $unit_c $index]]
    if {[dict exists $fitted_c $index]} {
      append line [format " fit %.3E ratio %.2f" [dict get $fitted_c $index] [expr {[lindex $unit_c $index] / [dict get $fitted_c $index]}]]
    }
  }
  puts $line
}
puts "rc_correlation: wrote [file join $::env(RC_OUT) fit.tcl]"
