# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, balanced apart from the
# flops, and clock them early. Their clock pins leave the net for the build, and are
# hung on the register tree after it.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set flops {}
  foreach sink [[[$inst findITerm A_CLK] getNet] getITerms] {
    if {[$sink isInputSignal] && [[$sink getMTerm] getName] eq "CLK"} { lappend flops [$sink getInst] }
  }
  if {![llength $flops]} {
    utl::error FLW 501 "[$inst getName] shares its clock net with no flop."
  }
  lappend srams [list $inst $flops]
  foreach pin {A_CLK A_BIST_CLK} {
    [$inst findITerm $pin] disconnect
  }
}

# TREE
# Liberty's fanout limit of 8 binds clock nets too, so no cluster is larger. The skew
# bound is the partition's share of the budget; the top adds its trunk. The tree buffers
# the root wire from the south edge by itself: a buffer distance of 200 or 400 um made
# it 0.35 ns later (about 2.27 against 1.93 ns at the slow corner) for no less skew.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.3

# SRAMS ON THE REGISTER TREE
# Both clock pins of an SRAM get a buffer of their own just below them, on the leaf net
# of the nearest flop that shared their clock net and has room under the fanout limit.
# Hung on the leaf directly, they slowed its edge to 0.24 ns at the typical corner.
foreach entry $srams {
  lassign $entry inst flops
  lassign [[$inst findITerm A_CLK] getAvgXY] found x y
  set best ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    set loads 0
    foreach sink [$leaf getITerms] {
      if {[$sink isInputSignal]} { incr loads }
    }
    if {$loads >= 8} { continue }
    set box [$flop getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf] }
  }
  if {$best eq ""} {
    utl::error FLW 502 "No leaf net near [$inst getName] has room for its clock pins."
  }
  set pins {}
  foreach pin {A_CLK A_BIST_CLK} {
    [$inst findITerm $pin] connect [lindex $best 1]
    lappend pins [get_pins "[$inst getName]/$pin"]
  }
  set name [string map {. _} [$inst getName]]
  set below [expr {[ord::dbu_to_microns $y] - 8.0}]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name clkbuf_$name -net_name clknet_$name \
    -location [list [ord::dbu_to_microns $x] $below]
}

# The SRAM buffers add a stage behind their leaves, so the tree is evened out again
# with them on it.
repair_clock_tree -max_skew 0.25
