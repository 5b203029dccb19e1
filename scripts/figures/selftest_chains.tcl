# ----------------------------------------------------------------------------
# selftest_chains.tcl  Scan chain faults planted in a database copy
# ----------------------------------------------------------------------------

# FIGURES_FAULT is one of
#   swap      chain 0's 10th flop and chain 1's 200th trade scan inputs
#   sync_end  chain 3's last flop is renamed as a synchronizer first stage

read_db $::env(FIGURES_ODB)
set block [ord::get_db_block]

proc pad_net {block port pin} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[[$iterm getInst] findITerm $pin] getNet]
    }
  }
  error "port $port has no pad"
}

# Next scan flop along a net, behind any buffers or delay cells
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $inst
    }
    if {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set found [next_flop [$output getNet]]
          if {$found ne "NULL"} {
            return $found
          }
        }
      }
    }
  }
  return NULL
}

proc chain_flops {block chain} {
  set flops {}
  set flop [next_flop [pad_net $block "scan_in\[$chain\]" p2c]]
  while {$flop ne "NULL"} {
    lappend flops $flop
    set flop [next_flop [[$flop findITerm Q] getNet]]
  }
  return $flops
}

switch $::env(FIGURES_FAULT) {
  swap {
    set first  [lindex [chain_flops $block 0] 9]
    set second [lindex [chain_flops $block 1] 199]
    set first_net  [[$first findITerm SCD] getNet]
    set second_net [[$second findITerm SCD] getNet]
    [$first findITerm SCD] disconnect
    [$second findITerm SCD] disconnect
    [$first findITerm SCD] connect $second_net
    [$second findITerm SCD] connect $first_net
    puts "swapped the scan inputs of [$first getName] and [$second getName]"
  }
  sync_end {
    set last [lindex [chain_flops $block 3] end]
    set old_name [$last getName]
    $last rename "u_core/u_planted_sync.meta\$_DFF_P_"
    puts "renamed $old_name to [$last getName]"
  }
  default {
    error "unknown fault $::env(FIGURES_FAULT)"
  }
}

write_db $::env(FIGURES_DOCTORED)
