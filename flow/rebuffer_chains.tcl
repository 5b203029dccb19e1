# ----------------------------------------------------------------------------
# rebuffer_chains.tcl  Chains of buffers that setup repair strings on a path
# ----------------------------------------------------------------------------

# repair_timing's rebuffering can put dozens of buffers in series on one
# path and then fail on it. In run e6 the setup repair after global route
# left 37 sg13g2_buf_1 in series (4.3 ns) between two gates of lane 0's
# code NCO, and quad_sum[19] missed setup by 0.461 ns at sign-off, the one
# failing endpoint. A run of rebuffer cells of at least min_length, each
# driving only the next, is removed and its nets joined again. With skip,
# the names in that dict are left alone (cells that stood before an ECO
# round), and only the runs of other cells between them count.
proc remove_rebuffer_chains {tag {min_length 4} {skip {}}} {
  set block  [ord::get_db_block]
  set names  {}
  set chains 0
  set found  {}
  foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]]} {
      continue
    }
    # A chain starts at a rebuffer cell that no rebuffer cell drives
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set driven_by_rebuffer 0
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match *rebuffer* [[$iterm getInst] getName]]} {
        set driven_by_rebuffer 1
      }
    }
    if {$driven_by_rebuffer} {
      continue
    }
    set chain [list $inst]
    set cell  $inst
    while {1} {
      set net [[$cell findITerm X] getNet]
      if {$net eq "NULL"} {
        break
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] != 1 || ![string match *rebuffer* [[lindex $loads 0] getName]]} {
        break
      }
      set cell [lindex $loads 0]
      lappend chain $cell
    }
    # Cells named in skip stay, and split the chain into runs of the others.
    # In trial x13's ECO, round 3 strung 42 rebuffer cells in series ahead
    # of one that round 2 had made; the whole chain was then kept as
    # standing, and lane 0's meas_words[8] missed setup by 1.572 ns on it
    # at the last round's input.
    set runs {}
    set run  {}
    foreach cell $chain {
      if {[dict exists $skip [$cell getName]]} {
        lappend runs $run
        set run {}
      } else {
        lappend run $cell
      }
    }
    lappend runs $run
    foreach run $runs {
      if {[llength $run] < $min_length} {
        continue
      }
      # A run that ends on a port keeps its net and is left alone
      if {[llength [[[[lindex $run end] findITerm X] getNet] getBTerms]] > 0} {
        continue
      }
      lappend found $run
    }
  }

  # The loads of the last cell go to the net that drives the first, and the
  # cells and their nets are deleted. remove_buffers stopped in the global
  # router here (GlobalRouter::removeNet on merging the nets).
  foreach chain $found {
    incr chains
    set first    [[lindex $chain 0] getName]
    set head_net [[[lindex $chain 0] findITerm A] getNet]
    set tail_net [[[lindex $chain end] findITerm X] getNet]
    foreach iterm [$tail_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $head_net
      }
    }
    foreach cell $chain {
      lappend names [$cell getName]
      set net [[$cell findITerm X] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
    }
    utl::info FLW 990 [format "%s: chain of %d rebuffer cells from %s removed" \
      $tag [llength $chain] $first]
  }
  utl::info FLW 991 "$tag: [llength $names] rebuffer cells in $chains chains removed"
  return [llength $names]
}
