# SCAN CHAINS
# The flops are cut into chains by location after the first global placement: equal
# slices from west to east, one a chain, each walked north in serpentine bands along its
# western half and back south along its eastern half, so that both ends lie near the
# scan pins on the south edge. A lockup latch ends every chain, so that the next
# segment, which the top joins on another branch of the tree, shifts with a half-cycle
# of hold in hand.

set db [ord::get_db]
set block [ord::get_db_block]
set band [ord::microns_to_dbu $scan_band_height]
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 311 "The design has no port $name for its scan chains."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops of one half slice in bands of rows, each band walked the other way from the last.
proc serpentine {flops band northward} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set row [expr {$y / $band}]
    if {!$northward} { set row [expr {-$row}] }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# OUTPUTS TIED LOW
# The RTL ties every scan output low. Those drivers go before the chains take the ports.
proc free_output {block net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set driver [$iterm getInst]
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      set loads 0
      foreach pin [$input getITerms] {
        if {[$pin isInputSignal]} { incr loads }
      }
      if {$loads || [llength [$input getBTerms]]} { continue }
      foreach pin [$input getITerms] { odb::dbInst_destroy [$pin getInst] }
      odb::dbNet_destroy $input
    }
  }
}

# FLOPS BY LOCATION
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} { lappend flops $inst }
}
set count [llength $flops]
if {$count < 2 * $scan_chains} {
  utl::error FLW 312 "Only $count scan flops for $scan_chains chains."
}
set by_x {}
foreach flop $flops {
  lappend by_x [list [lindex [centre $flop] 0] $flop]
}
set by_x [lsort -integer -index 0 $by_x]

# CHAINS
set report [open $out/scan_chains.txt w]
puts $report [format "%-6s %-12s %-12s %6s  %s" chain from to flops "first and last flop"]
set taken 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {($count - $taken) / ($scan_chains - $chain)}]
  set slice {}
  foreach entry [lrange $by_x $taken [expr {$taken + $length - 1}]] { lappend slice [lindex $entry 1] }
  incr taken $length
  set half [expr {$length / 2}]
  set order [concat [serpentine [lrange $slice 0 [expr {$half - 1}]] $band 1] \
    [serpentine [lrange $slice $half end] $band 0]]

  # A chain never ends on the first stage of a synchronizer, whose input may be changing
  # when the top captures the chain's output.
  set last [lindex $order end]
  foreach pattern $scan_unsafe_ends {
    if {[string match $pattern [$last getName]]} {
      set order [lreplace $order end-1 end $last [lindex $order end-1]]
      break
    }
  }

  set from_net [scan_port_net $block "scan_in\[$chain\]"]
  foreach flop $order {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $from_net
    set from_net [[$flop findITerm Q] getNet]
  }

  # LOCKUP LATCH
  # Open while its flop's clock is low, so it holds the last bit through the high phase.
  set last [lindex $order end]
  set to_net [scan_port_net $block "scan_out\[$chain\]"]
  free_output $block $to_net
  lassign [centre $last] x y
  set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
  set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$chain"]
  set tie_net [odb::dbNet_create $block "scan_lockup_reset_$chain"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $from_net
  [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
  [$latch findITerm Q] connect $to_net
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  puts $report [format "%-6d %-12s %-12s %6d  %s, %s" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
    [llength $order] [[lindex $order 0] getName] [$last getName]]
}
close $report

set shortest [expr {$count / $scan_chains}]
set longest [expr {($count + $scan_chains - 1) / $scan_chains}]
utl::info FLW 313 "Scan chains: $count flops in $scan_chains chains of $shortest to $longest, each ending in a lockup latch."
