# SCAN SEGMENTS
# Each of the top's chains starts at its scan_in port, runs through a segment of the top's
# own flops, and goes on into the same chain of u_stripe0, then through the other stripes
# in turn to scan_out. The segments are cut by location after the first global placement:
# the flops are sorted into equal bands from south to north, one a chain, and each band is
# walked east along its lower half and back west along its upper half, so both ends lie
# near the scan pins on the west edge and u_stripe0's pins. A lockup latch ends every
# segment, as in the partition, because u_stripe0 samples it on another branch of the tree.

set db [ord::get_db]
set block [ord::get_db_block]
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set first_block [$block findInst $scan_first_block]
if {$first_block eq "NULL"} {
  utl::error FLW 321 "The design has no instance $scan_first_block for its scan chains."
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FLOPS BY LOCATION
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    lassign [centre $inst] x y
    lappend flops [list $x $y $inst]
  }
}
set count [llength $flops]
if {$count < 2 * $scan_chains} {
  utl::error FLW 322 "Only $count scan flops for $scan_chains chains."
}
set flops [lsort -integer -index 1 $flops]

# SEGMENTS
set report [open $out/scan_chains.txt w]
puts $report [format "%-6s %-12s %-22s %6s  %s" chain from to flops "first and last flop"]
set taken 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {($count - $taken) / ($scan_chains - $chain)}]
  set band [lrange $flops $taken [expr {$taken + $length - 1}]]
  incr taken $length
  set half [expr {$length / 2}]
  set order {}
  foreach entry [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]] {
    lappend order [lindex $entry 2]
  }
  foreach entry [lsort -integer -decreasing -index 0 [lrange $band $half end]] {
    lappend order [lindex $entry 2]
  }

  # A segment never ends on the first stage of a synchronizer, whose input may be
  # changing when the latch behind it closes.
  set last [lindex $order end]
  foreach pattern $scan_unsafe_ends {
    if {[string match $pattern [$last getName]]} {
      set order [lreplace $order end-1 end $last [lindex $order end-1]]
      break
    }
  }

  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 323 "The design has no connected port scan_in\[$chain\]."
  }
  set from_net [$port getNet]
  set block_pin [$first_block findITerm "scan_in\[$chain\]"]
  if {[$block_pin getNet] ne $from_net} {
    utl::error FLW 324 "scan_in\[$chain\] does not drive [$first_block getName]/scan_in\[$chain\] directly."
  }
  $block_pin disconnect
  foreach flop $order {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $from_net
    set from_net [[$flop findITerm Q] getNet]
  }

  # LOCKUP LATCH
  # Open while its flop's clock is low, so it holds the last bit through the high phase.
  set last [lindex $order end]
  set to_net [odb::dbNet_create $block "scan_segment_out_$chain"]
  $block_pin connect $to_net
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

  puts $report [format "%-6d %-12s %-22s %6d  %s, %s" $chain "scan_in\[$chain\]" \
    "[$first_block getName]/scan_in\[$chain\]" [llength $order] [[lindex $order 0] getName] [$last getName]]
}
close $report

set shortest [expr {$count / $scan_chains}]
set longest [expr {($count + $scan_chains - 1) / $scan_chains}]
utl::info FLW 325 "Scan segments: $count flops in $scan_chains segments of $shortest to $longest, each ending in a lockup latch."
