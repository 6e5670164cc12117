# SCAN SEGMENTS
# Each of the top's chains enters u_stripe0 at its scan_in port, runs through the same
# chain of every partition in turn, and leaves u_stripe3 into a segment of the top's own
# flops that ends at its scan_out port. The segments are cut by location after the first
# global placement: the flops are sorted into equal bands from south to north, one a
# chain, and each band is walked from east to west, so the segment starts near stripe 3
# and its last flop lies near the scan pins on the west edge. The partition chain already
# ends in a lockup latch, which holds its bit through the high phase of the partition's
# clock, so the segment needs none at its start.

set block [ord::get_db_block]
set last_block [$block findInst $scan_last_block]
if {$last_block eq "NULL"} {
  utl::error FLW 321 "The design has no instance $scan_last_block for its scan chains."
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A flop whose output already drives a port cannot also drive scan_out, and a synchronizer's
# first stage may be changing when the tester samples the chain.
proc can_end_chain {flop} {
  foreach pattern $::scan_unsafe_ends {
    if {[string match $pattern [$flop getName]]} { return 0 }
  }
  return [expr {![llength [[[$flop findITerm Q] getNet] getBTerms]]}]
}

# The pin that drives a net through buffers, and those buffers.
proc scan_source {net} {
  set buffers {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      return [list $driver $buffers]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return [list $driver $buffers]
    }
    lappend buffers [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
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
puts $report [format "%-6s %-22s %-12s %6s  %s" chain from to flops "first and last flop"]
set taken 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {($count - $taken) / ($scan_chains - $chain)}]
  set band [lrange $flops $taken [expr {$taken + $length - 1}]]
  incr taken $length
  set order {}
  foreach entry [lsort -integer -decreasing -index 0 $band] {
    lappend order [lindex $entry 2]
  }

  set last_index [llength $order]
  while {[incr last_index -1] >= 0 && ![can_end_chain [lindex $order $last_index]]} {}
  if {$last_index < 0} {
    utl::error FLW 326 "No flop of segment $chain can end a chain."
  }
  set order [concat [lreplace $order $last_index $last_index] [list [lindex $order $last_index]]]

  # The RTL joins u_stripe3's scan output to the port. Placement buffered that wire all
  # the way to the west edge, with buffers or pairs of inverters, so these go, and the
  # segment takes the block's pin.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set block_pin [$last_block findITerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL" || $block_pin eq "NULL"} {
    utl::error FLW 323 "The design has no connected scan_out\[$chain\] on itself or [$last_block getName]."
  }
  lassign [scan_source [$port getNet]] source buffers
  if {$source ne $block_pin} {
    utl::error FLW 324 "[$last_block getName]/scan_out\[$chain\] does not drive the port scan_out\[$chain\]."
  }
  set inverters 0
  foreach buffer $buffers {
    if {[string match sg13g2_inv_* [[$buffer getMaster] getName]]} { incr inverters }
  }
  if {$inverters % 2} {
    utl::error FLW 327 "An odd number of inverters stands between [$last_block getName]/scan_out\[$chain\] and its port."
  }
  $port disconnect
  foreach buffer $buffers {
    set output [$buffer findITerm X]
    if {$output eq "NULL"} { set output [$buffer findITerm Y] }
    set output [$output getNet]
    odb::dbInst_destroy $buffer
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} { odb::dbNet_destroy $output }
  }
  set from_net [$block_pin getNet]
  foreach flop $order {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $from_net
    set from_net [[$flop findITerm Q] getNet]
  }
  $port connect $from_net

  set last [lindex $order end]
  puts $report [format "%-6d %-22s %-12s %6d  %s, %s" $chain "[$last_block getName]/scan_out\[$chain\]" \
    "scan_out\[$chain\]" [llength $order] [[lindex $order 0] getName] [$last getName]]
}
close $report

set shortest [expr {$count / $scan_chains}]
set longest [expr {($count + $scan_chains - 1) / $scan_chains}]
utl::info FLW 325 "Scan segments: $count flops in $scan_chains segments of $shortest to $longest, after [$last_block getName]."
