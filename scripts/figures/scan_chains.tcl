# ----------------------------------------------------------------------------
# scan_chains.tcl  Scan chains traced on the final database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set chain_count 4

read_db $::env(FIGURES_ODB)
set block [ord::get_db_block]

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL  $message"
}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

# Repair may put buffers, delay cells or inverter pairs into a link
proc is_link_cell {inst} {
  return [regexp {^sg13g2_(buf_[0-9]+|inv_[0-9]+|dlygate4sd[0-9]_[0-9]+)$} [[$inst getMaster] getName]]
}

proc pad_iterm {block port pin} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return NULL
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[$iterm getInst] findITerm $pin]
    }
  }
  return NULL
}

# Chain end, the A input of the AND gate that drives a scan_out pad
proc chain_end {block port} {
  set c2p [pad_iterm $block $port c2p]
  if {$c2p eq "NULL"} {
    return NULL
  }
  set net [$c2p getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[string match sg13g2_and2_* [[$driver getMaster] getName]]} {
      return [$driver findITerm A]
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# Scan successors of a net, through link cells, with END at the scan output pad
proc successors {net scan_out} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$iterm eq $scan_out} {
      lappend found END
    } elseif {$pin eq "SCD" && [is_scan_flop $inst]} {
      lappend found $inst
    } elseif {[is_link_cell $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[successors [$output getNet] $scan_out]
        }
      }
    }
  }
  return $found
}

proc flop_outputs {inst} {
  set nets {}
  foreach pin {Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# ============================================================================
# Scan flops and synchronizer first stages
# ============================================================================

set scan_flops   {}
set first_stages [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend scan_flops $inst
    if {[regexp {[./]meta(\\?\[[0-9]+\\?\])?(\$.*)?$} [$inst getName]]} {
      dict set first_stages $inst 1
    }
  }
}

# The names come from the synchronizer wrappers. None found means that the
# names have changed, and the end rule would then hold nothing.
if {[dict size $first_stages] == 0} {
  fail "no synchronizer first stage (register meta) found among the scan flops"
}

# ============================================================================
# Chains
# ============================================================================

set chained [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in  [pad_iterm $block "scan_in\[$chain\]" p2c]
  set scan_out [chain_end $block "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "chain $chain has no scan_in pad, or no AND gate ahead of its scan_out pad"
    lappend lengths 0
    continue
  }

  set length 0
  set last   NULL
  set next   [successors [$scan_in getNet] $scan_out]
  while {1} {
    if {[llength $next] != 1} {
      set place [expr {$last eq "NULL" ? "scan_in\[$chain\]" : [$last getName]}]
      if {[llength $next] == 0} {
        fail "chain $chain breaks after $length flops, at $place"
      } else {
        fail "chain $chain forks after $length flops, at $place"
      }
      break
    }
    set next [lindex $next 0]
    if {$next eq "END"} {
      break
    }
    if {[dict exists $chained $next]} {
      fail "chain $chain reaches [$next getName] again, which chain [dict get $chained $next] holds"
      break
    }
    dict set chained $next $chain
    incr length
    set last $next
    set following {}
    foreach net [flop_outputs $next] {
      lappend following {*}[successors $net $scan_out]
    }
    set next $following
  }

  if {$last ne "NULL" && [dict exists $first_stages $last]} {
    fail "chain $chain ends on the synchronizer first stage [$last getName]"
  }
  lappend lengths $length
}

set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
if {$unchained > 0} {
  foreach inst $scan_flops {
    if {![dict exists $chained $inst]} {
      fail "$unchained scan flops are on no chain, [$inst getName] first"
      break
    }
  }
}

set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 1} {
  fail "chain lengths $lengths differ by $spread flops"
}

if {[llength $failures] == 0} {
  set verdict PASS
} else {
  set verdict FAIL
}
figure_line scan_chain_spread_flops $spread "at most 1" $verdict \
  "chains [join $lengths { }] of [llength $scan_flops] scan flops, unchained $unchained,\
   synchronizer first stages [dict size $first_stages], misses [llength $failures]"

if {$verdict eq "FAIL"} {
  exit 1
}
