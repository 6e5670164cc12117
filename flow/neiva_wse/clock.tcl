# CLOCK TRUNK
# The trunk is laid by hand: from the clock pin at the southwest corner east along the
# spine to its middle, north into the gap under the partitions, and from there an H-tree
# to the four partition clock pins, so all four see the same wire. Its buffers stand at
# fixed steps along the way, and each partition's clock gate stands at its tap, right
# under the partition's clock pin. The top's own registers hang on a tap buffer beside
# each gate, and the tree builder builds their trees from those taps alone.
set db [ord::get_db]
set block [ord::get_db_block]
set trunk_master [$db findMaster $trunk_buffer]
set tap_master [$db findMaster $tap_buffer]
set row_height 3.78

proc microns {dbu} { return [ord::dbu_to_microns $dbu] }

proc place_cell {inst x y} {
  set master [$inst getMaster]
  set site [ord::microns_to_dbu 0.48]
  set row [ord::microns_to_dbu $::row_height]
  set left [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}]
  set bottom [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  $inst setLocation [expr {$site * round(double($left) / $site)}] [expr {$row * round(double($bottom - 3780) / $row) + 3780}]
  $inst setPlacementStatus PLACED
}

set trunk_nets {}
set trunk_cells {}

# Buffers at every step along a path of points, the first at its start; the returned net
# carries the clock to the path's end.
proc lay_trunk {from points name} {
  set length 0.0
  set marks {}
  set along 0.0
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$along <= $length + $segment} {
      set share [expr {$segment > 0 ? ($along - $length) / $segment : 0.0}]
      lappend marks [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
      set along [expr {$along + $::trunk_step}]
    }
    set length [expr {$length + $segment}]
  }
  set net $from
  set index 0
  foreach mark $marks {
    set buffer [odb::dbInst_create $::block $::trunk_master "${name}_$index"]
    set output [odb::dbNet_create $::block "${name}_${index}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    place_cell $buffer {*}$mark
    lappend ::trunk_cells [$buffer getName]
    lappend ::trunk_nets [$output getName]
    set net $output
    incr index
  }
  return $net
}

# PLACES
set clock_net [[$block findBTerm clk] getNet]
set partition_pins {}
set gates {}
foreach stripe {0 1 2 3} {
  set pin [[$block findInst u_stripe$stripe] findITerm clk]
  lassign [$pin getAvgXY] found x y
  lappend partition_pins [list [microns $x] [microns $y]]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "" || [[$gate getMaster] findMTerm GCLK] eq "NULL"} {
    utl::error FLW 511 "u_stripe$stripe/clk is not driven by a clock gate."
  }
  if {[[$gate findITerm CLK] getNet] ne $clock_net} {
    utl::error FLW 512 "The clock gate of u_stripe$stripe is not on the clock port's net."
  }
  lappend gates $gate
}
set pin_y [lindex $partition_pins 0 1]
set bar_y [expr {$pin_y - $trunk_below_pins}]
set xs [lmap pin $partition_pins { lindex $pin 0 }]
set middle_x [expr {([lindex $xs 1] + [lindex $xs 2]) / 2}]
set west_x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
set east_x [expr {([lindex $xs 2] + [lindex $xs 3]) / 2}]

# SINKS OFF THE PORT
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} { continue }
  if {[$iterm getInst] in $gates} {
    $iterm disconnect
    continue
  }
  lappend sinks $iterm
  $iterm disconnect
}

# TRUNK AND H-TREE
set port_y [microns [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] yMin]]
set start_x $trunk_start
set start_y [expr {$port_y + $trunk_start}]
set trunk_end [lay_trunk $clock_net [list [list $start_x $start_y] [list $middle_x $start_y] [list $middle_x $bar_y]] clock_trunk]
set taps {}
foreach side {west east} branch_x [list $west_x $east_x] pins [list [lrange $xs 0 1] [lrange $xs 2 3]] {
  set branch [lay_trunk $trunk_end [list [list $middle_x $bar_y] [list $branch_x $bar_y]] clock_h_$side]
  foreach pin_x $pins {
    lappend taps [list $pin_x [lay_trunk $branch [list [list $branch_x $bar_y] [list $pin_x $bar_y]] \
      clock_h_${side}_[llength $taps]]]
  }
}

# GATES AT THE TAPS
set gate_y [expr {$pin_y - $gate_below_pin}]
set tap_nets {}
foreach tap $taps gate $gates stripe {0 1 2 3} {
  lassign $tap pin_x net
  [$gate findITerm CLK] connect $net
  place_cell $gate $pin_x $gate_y
  lappend trunk_cells [$gate getName]

  set buffer [odb::dbInst_create $block $tap_master "clock_tap_$stripe"]
  set tap_net [odb::dbNet_create $block "clock_tap_${stripe}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $tap_net
  place_cell $buffer [expr {$pin_x + $tap_beside_gate}] $gate_y
  lappend tap_nets $tap_net
}

# TOP SINKS ON THE NEAREST TAP
# Registers hang on the tap buffer. The top's own clock gates and the register port's
# clock mux hang on the trunk beside it, so each can be delayed apart below.
set bounds [list $west_x $middle_x $east_x]
set roots {}
set region_roots [dict create]
set gate_group_nets {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set x [microns $x]
  set region 0
  foreach bound $bounds {
    if {$x > $bound} { incr region }
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] ne "NULL" || [$inst getName] in $clock_mux_outputs} {
    dict lappend region_roots $region [list $x [microns $y] $iterm]
    lappend roots $iterm
  } else {
    $iterm connect [lindex $tap_nets $region]
  }
}

# GATE GROUPS
# The top's gates and the clock mux reach the trunk through a buffer for every few of them,
# taken west to east, since the kit's fanout limit of 8 binds the tap net too. Hung on the
# tap net directly, the 29 gates of the register groups got slew repair's smallest buffers
# there, which took one branch 1.9 ns past the others.
set group_size 6
dict for {region members} $region_roots {
  set members [lsort -real -index 0 $members]
  set tap_net [lindex $taps $region 1]
  for {set first 0} {$first < [llength $members]} {incr first $group_size} {
    set group [lrange $members $first [expr {$first + $group_size - 1}]]
    set name clock_gates_${region}_[expr {$first / $group_size}]
    set buffer [odb::dbInst_create $block $tap_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm X] connect $net
    set sum_x 0.0
    set sum_y 0.0
    foreach member $group {
      lassign $member x y iterm
      $iterm connect $net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    place_cell $buffer [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    lappend trunk_cells $name
    lappend gate_group_nets ${name}_net
  }
  set loads [llength [$tap_net getITerms]]
  if {$loads > 9} {
    utl::error FLW 514 "The trunk's tap net [$tap_net getName] has [expr {$loads - 1}] loads, past the fanout limit of 8."
  }
}
foreach stripe {0 1 2 3} {
  lappend roots [[$block findInst clock_tap_$stripe] findITerm A]
}

# TRUNK RULE
# Trunk wires run on Metal5 and TopMetal1 at double width and spacing.
create_ndr -name clock_trunk -width {Metal5:TopMetal1 *2} -spacing {Metal5:TopMetal1 *2}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
set_net_routing -layers Metal5-TopMetal1 [get_nets $trunk_nets]
foreach name $trunk_cells { set_dont_touch $name }

# TREES FROM THE TAPS
# Every gated clock net of the top and the register port's clock mux output are listed,
# or the nets behind them get no tree.
set tree_nets $tap_nets
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] ne "NULL" && $inst ni $gates} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
foreach name $clock_mux_outputs {
  lappend tree_nets [[[$block findInst $name] findITerm X] getNet]
}
set tree_nets [lmap net $tree_nets { $net getName }]
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size 8 -max_skew $tree_skew

# LATENCY OF THE PARTITIONS
# The top's registers are to meet the partitions' registers, which the views place a
# min_ to max_clock_tree_path after the partition clock pin. Every branch of the top is
# delayed to the middle of that range by cells put in ahead of its root (the tap buffer,
# a clock gate or the clock mux), the largest that fits first, one at a time, each timed
# again.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set views [block_views *_slow_*.lib]
set targets {}
foreach stripe {0 1 2 3} {
  set pin [get_pins u_stripe$stripe/clk]
  set view [lsearch -inline $views */wse_stripe_slow_*.lib]
  lassign [block_clock_latency $view [get_property $pin slew_max_rise]] early late
  lappend targets [expr {[clock_arrival $pin clk] + ($early + $late) / 2}]
}
set target [expr {([tcl::mathfunc::min {*}$targets] + [tcl::mathfunc::max {*}$targets]) / 2}]

proc branch_root {pin roots} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    foreach root $roots {
      if {[$root getInst] eq $driver} { return $root }
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
}

set branches {}
foreach pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[$inst getMaster] eq [$db findMaster wse_stripe]} { continue }
  if {[tied_pin [get_full_name $pin]]} { continue }
  set root [branch_root $pin $roots]
  if {$root eq ""} {
    utl::error FLW 513 "[get_full_name $pin] hangs on no branch of the trunk."
  }
  dict lappend branches [[$root getInst] getName]/[[$root getMTerm] getName] $pin
}

# Arrivals of clk alone: the register port's registers see reg_clk too, and test_mode
# reaches their clock pins as data through the mux's select.
proc branch_mean {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [clock_arrival $pin clk]}] }
  return [expr {$total / [llength $pins]}]
}

set report [open $out/clock_branches.txt w]
puts $report [format "%-34s %6s %8s %8s  %s" branch pins before after "cells put in"]
dict for {root pins} $branches {
  set before [branch_mean $pins]
  set cells {}
  set count 0
  while {1} {
    set gap [expr {$target - [branch_mean $pins]}]
    set chosen ""
    foreach {cell least} $delay_cells {
      if {$gap > $least} { set chosen $cell; break }
    }
    if {$chosen eq ""} { break }
    lassign [[sta::sta_to_db_pin [get_pins $root]] getAvgXY] found x y
    set name [string map {. _ / _ [ _ ] _ \\ _} $root]
    set inst [insert_buffer -buffer_cell $chosen -load_pins [get_pins $root] \
      -buffer_name clock_delay_${name}_$count -net_name clock_delay_${name}_$count \
      -location [list [microns $x] [expr {[microns $y] - $row_height}]]]
    set_dont_touch [get_full_name $inst]
    lappend cells $chosen
    incr count
    estimate_parasitics -placement
  }
  puts $report [format "%-34s %6d %8.3f %8.3f  %s" $root [llength $pins] $before [branch_mean $pins] \
    [expr {[llength $cells] ? [join $cells] : "none"}]]
}
puts $report [format "target %.3f ns, partition registers from %.3f to %.3f ns" $target \
  [tcl::mathfunc::min {*}$targets] [tcl::mathfunc::max {*}$targets]]
close $report

# The gate groups' nets, delay cells included, are left alone by repair from here on.
foreach name $gate_group_nets { set_dont_touch [get_nets -quiet $name] }

# REGISTER PORT FLOPS
# Behind the register clock mux the gated groups come a gate and a tree later than the few
# flops on the mux's own tree (the synchronizers and the request flag). In scan shift, where
# clk drives them all, that spread the top's registers by 0.93 ns. Each of those flops gets
# delay cells ahead of its clock pin, up to the latest of reg_clk's registers less 0.15 ns.
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set arrival [clock_arrival $pin reg_clk]
  if {$arrival ne ""} { lappend register_pins [list $pin $arrival] }
}
set register_latest [tcl::mathfunc::max {*}[lmap entry $register_pins { lindex $entry 1 }]]
set register_target [expr {$register_latest - 0.15}]
set count 0
foreach entry $register_pins {
  lassign $entry pin arrival
  while {1} {
    set gap [expr {$register_target - [clock_arrival $pin reg_clk]}]
    set chosen ""
    foreach {cell least} $delay_cells {
      if {$gap > $least} { set chosen $cell; break }
    }
    if {$chosen eq ""} { break }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set inst [insert_buffer -buffer_cell $chosen -load_pins $pin \
      -buffer_name clock_register_delay_$count -net_name clock_register_delay_$count \
      -location [list [microns $x] [microns $y]]]
    set_dont_touch [get_full_name $inst]
    incr count
    estimate_parasitics -placement
  }
}
puts "REGISTER PORT FLOPS $count delay cells, reg_clk registers up to [format %.3f $register_latest] ns"
