# ----------------------------------------------------------------------------
# tie_cells.tcl  Tie cells shared by nearby loads, placed beside them
# ----------------------------------------------------------------------------

# The floorplan step gives every tied pin a tie cell of its own before the
# macros are placed, and the global placer leaves many of them far from
# their loads. Release 1.0 had 2,054 tie cells, most on the SRAMs' mask
# pins. In a placement of release 1.1's netlist a state memory's BIST mask
# pin had its tie 460 um away across the sample buffers, and such nets
# overflowed global routing. Each tie cell now serves up to eight loads in
# one 20 um square, and stands beside the first of them.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set tie_fanout  8
set tie_reach   [expr {20 * $dbu}]
set ties_before 0
set ties_after  0

# The placement step's environment no longer holds the platform's tie cells
foreach {master_name port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set master [[ord::get_db] findMaster $master_name]

  # Loads of every tie cell of this kind; the cells and nets go
  set loads {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] != $master} {
      continue
    }
    incr ties_before
    set net [[$inst findITerm $port] getNet]
    odb::dbInst_destroy $inst
    if {$net == "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }

  # Loads binned in squares of 20 um, taken eight at a time
  set bins [dict create]
  foreach load $loads {
    lassign $load x y
    dict lappend bins [list [expr {$x / $tie_reach}] [expr {$y / $tie_reach}]] $load
  }
  set count 0
  dict for {key members} $bins {
    set members [lsort -integer -index 1 [lsort -integer -index 0 $members]]
    for {set first 0} {$first < [llength $members]} {incr first $tie_fanout} {
      set group [lrange $members $first [expr {$first + $tie_fanout - 1}]]
      set name  [format "tie_%s_%d" [string range $master_name end-1 end] $count]
      set tie   [odb::dbInst_create $block $master $name]
      set net   [odb::dbNet_create $block ${name}_net]
      [$tie findITerm $port] connect $net
      foreach member $group {
        [lindex $member 2] connect $net
      }
      lassign [lindex $group 0] x y
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      incr count
      incr ties_after
    }
  }
}

global_connect
utl::info FLW 955 "Tie cells: $ties_before before, $ties_after after, up to $tie_fanout loads in a 20 um square each"
