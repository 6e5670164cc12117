# SCAN FLOP SWAP
# Every plain flop becomes its scan twin, so placement and repair see the final cells.
# The chains are stitched by location after a first global placement. Until then each
# flop shifts into itself (SCD on its own Q), which gives Q the load that it will have
# in a chain, and every test enable comes from scan_en.

set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 301 "The design has no scan_en net for the scan enables."
}

proc own_q_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc tie_low_driver {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# FLOPS
set flops 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} { continue }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  [$twin findITerm SCE] connect $scan_enable
  [$twin findITerm SCD] connect [own_q_net $block $twin]
  incr flops
}

# CLOCK GATES
# A gate whose test enable is tied low would stop the clock of its flops in shift.
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCE] eq "NULL" || [$master findMTerm GCLK] eq "NULL"} { continue }
  set enable [$inst findITerm SCE]
  set tie [tie_low_driver [$enable getNet]]
  if {$tie eq ""} { continue }
  set tied [$enable getNet]
  $enable disconnect
  $enable connect $scan_enable
  if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  incr gates
}

utl::info FLW 302 "Scan swap: $flops flops on scan twins, $gates clock gates take scan_en."
