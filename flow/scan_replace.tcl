# ----------------------------------------------------------------------------
# scan_replace.tcl  Every flop swapped for its scan twin
# ----------------------------------------------------------------------------

# This runs before the power grid, since scan_replace crashes on this kit
# once the grid exists, and it is done here by odb for the same reason.
# Each scan input is held on the flop's own output until placement has
# fixed the chain order.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twin [dict create \
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2]

# Scan enable, as driven by its pad
proc pad_output_net {block port} {
  set bterm [$block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad]} {
      set p2c [$inst findITerm p2c]
      if {[$p2c getNet] == "NULL"} {
        odb::dbITerm_connect $p2c [odb::dbNet_create $block ${port}_core]
      }
      return [$p2c getNet]
    }
  }
  utl::error FLW 930 "Scan: port $port reaches no pad"
}

set scan_enable [pad_output_net $block scan_en]

# Swap
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    continue
  }
  set name   [$inst getName]
  set twin   [$db findMaster [dict get $scan_twin $master_name]]
  set scan   [odb::dbInst_create $block $twin ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$iterm isSpecial]} {
      odb::dbITerm_connect [$scan findITerm [[$iterm getMTerm] getName]] $net
    }
  }

  set q_net [[$inst findITerm Q] getNet]
  if {$q_net == "NULL"} {
    set q_net [odb::dbNet_create $block ${name}__q]
    odb::dbITerm_connect [$scan findITerm Q] $q_net
  }
  odb::dbITerm_connect [$scan findITerm SCE] $scan_enable
  odb::dbITerm_connect [$scan findITerm SCD] $q_net

  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

# Every flop must now be a scan flop
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_df* [$master getName]]} {
    utl::error FLW 931 "Scan: [$inst getName] is still a [$master getName]"
  }
}

utl::info FLW 932 "Scan: $swapped flops replaced by scan flops"
