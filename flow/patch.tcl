source [file join [file dirname [info script]] lib.tcl]

# DESIGN
# The released layout is the start. Every cell of it keeps its place, master and wires,
# unless the change makes it dead or moves one of its pins to a new net.
set ::clock_tree_built 1
read_repair_libraries
read_db $::env(PATCH_BASE)
kit_settings
read_constraints
uplevel #0 [list source $::flow_dir/$::design/setup.tcl]
uplevel #0 [list source $::flow_dir/$::design/spares.tcl]
check_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set before [cell_places]
set base_status {}
foreach inst [$block getInsts] {
  dict set base_status [$inst getName] [$inst getPlacementStatus]
}

# FILL
# Fill is taken out so that new cells can be legalized into free sites, and laid again
# afterwards where no new cell stands, with its old names.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}

global_route -start_incremental

# NET CHANGES
# Every net that gains or loses a pin here loses its wires and is routed anew.
set touched {}
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}

proc connect_pin {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  touch $net
}

proc new_cell {master name x y} {
  set master_object [$::db findMaster $master]
  if {$master_object eq "NULL"} { utl::error FLW 801 "No cell $master for $name." }
  if {[$::block findInst $name] ne "NULL"} { utl::error FLW 802 "The layout has a cell $name already." }
  set inst [odb::dbInst_create $::block $master_object $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { utl::error FLW 803 "The layout has a net $name already." }
  return [odb::dbNet_create $::block $name]
}

# FUNCTIONAL CHANGE
# The cone file, written from the synthesized netlist of the changed RTL, names each input of
# the copied cones by the register, port or constant that drives it.
set repeater_cells {^sg13g2_buf_\d+$}
set cone_inputs {}
set cone_nets {}
set cone_cells {}
set cone_targets {}
set cone_x 0
set cone_y 0

proc cone_leaf {net kind args} {
  dict set ::cone_inputs $net [concat [list $kind] $args]
}

# Each register or port drives the cone through repeaters of its own, one every 600 um and the
# first beside its driver, so that its old net gains one short branch. A port's signal is
# taken after its input buffer.
set repeater_step [ord::microns_to_dbu 600.0]
set repeater_master sg13g2_buf_4
set leaf_nets {}
set repeaters 0
proc repeated_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lassign [$iterm getAvgXY] found x y }
  }
  if {![info exists x]} {
    set bterm [lindex [$net getBTerms] 0]
    lassign [$bterm getFirstPinLocation] found x y
  }
  set distance [expr {abs($x - $::cone_x) + abs($y - $::cone_y)}]
  set count [expr {max(1, int(ceil(double($distance) / $::repeater_step)))}]
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {double($index) / $count}]
    set inst [new_cell $::repeater_master "eco_repeater_$::repeaters" \
      [expr {int($x + $share * ($::cone_x - $x))}] [expr {int($y + $share * ($::cone_y - $y))}]]
    set output [new_net "eco_repeater_${::repeaters}_net"]
    incr ::repeaters
    connect_pin [$inst findITerm A] $net
    connect_pin [$inst findITerm X] $output
    set net $output
  }
  return $net
}

# A register's output may already drive as many pins as Liberty allows, and then the cone
# takes the nearest of its buffered copies that has room.
set max_loads 8
proc copy_with_room {net} {
  set best NULL
  set best_distance -1
  set pending [list $net]
  while {[llength $pending]} {
    set copy [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$copy getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
      } elseif {[$iterm isInputSignal]} {
        incr loads
        if {[regexp $::repeater_cells [[[$iterm getInst] getMaster] getName]]} {
          lappend pending [[[$iterm getInst] findITerm X] getNet]
        }
      }
    }
    if {$copy eq $net && $loads < $::max_loads} { return $net }
    if {$loads >= $::max_loads || ![info exists x]} { continue }
    set distance [expr {abs($x - $::cone_x) + abs($y - $::cone_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { utl::error FLW 808 "No copy of [$net getName] has room for another pin." }
  return $best
}

proc leaf_net {net} {
  if {[dict exists $::leaf_nets $net]} { return [dict get $::leaf_nets $net] }
  lassign [dict get $::cone_inputs $net] kind name pin
  switch $kind {
    register {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} { utl::error FLW 804 "The layout has no register $name." }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 809 "The layout's register $name has no net on pin $pin, which the cone input $net needs."
      }
      set found [repeated_net [copy_with_room [$iterm getNet]]]
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} { utl::error FLW 805 "The layout has no port $name." }
      set port_net [$bterm getNet]
      set loads {}
      foreach iterm [$port_net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne $::antenna_diode} { lappend loads $iterm }
      }
      if {[llength $loads] == 1 && [regexp $::repeater_cells [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set port_net [[[[lindex $loads 0] getInst] findITerm X] getNet]
      }
      set found [repeated_net [copy_with_room $port_net]]
    }
    constant {
      return [constant_net $name]
    }
  }
  dict set ::leaf_nets $net $found
  return $found
}

proc cone_net {net name} {
  dict set ::cone_nets $net [new_net $name]
}

proc cone_target {register pin net} {
  set inst [$::block findInst $register]
  if {$inst eq "NULL"} { utl::error FLW 806 "The layout has no register $register." }
  lappend ::cone_targets [list $inst $pin $net]
  set ::cone_x [lindex [$inst getLocation] 0]
  set ::cone_y [lindex [$inst getLocation] 1]
}

proc cone_gate {name master source connections} {
  lappend ::cone_cells [list $name $master $connections]
}

# Constants come from tie cells beside the change, a new one whenever the last has 8 pins.
set constant_uses {}
proc constant_net {value} {
  dict incr ::constant_uses $value
  set name "eco_tie_${value}_[expr {([dict get $::constant_uses $value] - 1) / 8}]"
  set net [$::block findNet ${name}_net]
  if {$net ne "NULL"} { return $net }
  set inst [new_cell [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}] $name $::cone_x $::cone_y]
  set net [new_net ${name}_net]
  [$inst findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
  return $net
}

proc layout_net {net} {
  if {[dict exists $::cone_nets $net]} { return [dict get $::cone_nets $net] }
  if {![dict exists $::cone_inputs $net]} { utl::error FLW 807 "The cone net $net has no source." }
  return [leaf_net $net]
}

set old_data_nets {}
if {$::env(PATCH_CONE) ne ""} {
  source $::env(PATCH_CONE)
  foreach cell $cone_cells {
    lassign $cell name master connections
    set inst [new_cell $master $name $cone_x $cone_y]
    foreach {pin net} $connections {
      connect_pin [$inst findITerm $pin] [layout_net $net]
    }
  }
  foreach target $cone_targets {
    lassign $target inst pin net
    set iterm [$inst findITerm $pin]
    lappend old_data_nets [$iterm getNet]
    connect_pin $iterm [layout_net $net]
  }
}

# DEAD GATES
# A gate whose outputs reach nothing is removed, and so on back along its inputs. Registers,
# macros and blocks stay, and diodes go with their nets.
# Flops, latches and clock gates end the sweep. The delay cells of hold repair do not.
set register_cells {^sg13g2_(s?df\w*|dl[hl]\w*|s?lgcp\w*)$}
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_diode} { incr loads }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

set removed_cells {}
set removed_nets 0
# Nets are queued by name, since one can be queued twice and destroyed in between.
set pending {}
foreach net $old_data_nets { lappend pending [$net getName] }
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [net_loads $net] > 0} { continue }
  set drivers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq $::antenna_diode} {
      lappend removed_cells [$inst getName]
      odb::dbInst_destroy $inst
    } elseif {[$iterm isOutputSignal]} {
      lappend drivers $inst
    }
  }
  set dead {}
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp $::register_cells [$master getName]]} { continue }
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
          && [net_loads [$iterm getNet]] > 0} { set live 1 }
    }
    if {!$live} { lappend dead $inst }
  }
  foreach inst $dead {
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input eq "NULL" || [$input getSigType] in {POWER GROUND}} { continue }
      if {[$iterm isInputSignal]} {
        touch $input
        lappend pending [$input getName]
      }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
utl::info FLW 810 "Functional change: [llength $cone_cells] cells and $repeaters repeaters added, [llength $removed_cells] removed, $removed_nets nets removed."

# SPARE CELLS
# Clusters of unused gates for later metal-only changes, spread over the level's logic by
# cell count. Each cluster's inputs are tied low, at most eight pins to a tie cell.
proc spare_points {insts count} {
  set places {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend places [list $x $y]
  }
  set columns [expr {max(1, int(round(sqrt($count))))}]
  set rows [expr {int(ceil(double($count) / $columns))}]
  set places [lsort -integer -index 0 $places]
  set points {}
  set per_column [expr {double([llength $places]) / $columns}]
  for {set column 0} {$column < $columns} {incr column} {
    set slice [lrange $places [expr {int($column * $per_column)}] [expr {int(($column + 1) * $per_column) - 1}]]
    set slice [lsort -integer -index 1 $slice]
    set per_row [expr {double([llength $slice]) / $rows}]
    for {set row 0} {$row < $rows && [llength $points] < $count} {incr row} {
      set group [lrange $slice [expr {int($row * $per_row)}] [expr {int(($row + 1) * $per_row) - 1}]]
      if {![llength $group]} { continue }
      set sum_x 0
      set sum_y 0
      foreach place $group {
        incr sum_x [lindex $place 0]
        incr sum_y [lindex $place 1]
      }
      lappend points [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
  }
  return $points
}

set spares {}
set spare_ties {}
proc add_spare_cluster {name x y masters} {
  set tie_pins 8
  set ties 0
  set tied $tie_pins
  set net NULL
  set step [ord::microns_to_dbu 4.0]
  set offset 0
  foreach master $masters {
    set inst [new_cell $master "${name}_[llength $::spares]" [expr {$x + $offset}] $y]
    set offset [expr {$offset + $step}]
    lappend ::spares $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
      if {$tied == $tie_pins} {
        set tie [new_cell sg13g2_tielo "${name}_tie_$ties" [expr {$x + $offset}] $y]
        set offset [expr {$offset + $step}]
        lappend ::spare_ties $tie
        set net [new_net "${name}_tie_${ties}_net"]
        [$tie findITerm L_LO] connect $net
        touch $net
        incr ties
        set tied 0
      }
      $iterm connect $net
      incr tied
    }
  }
}

set cluster 0
set spare_unit_of {}
foreach {unit count} $spare_units {
  set insts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
    if {$unit ne "" && ![string match "$unit.*" [$inst getName]]} { continue }
    lappend insts $inst
  }
  if {![llength $insts]} { utl::error FLW 811 "No cells of unit $unit for spares." }
  foreach point [spare_points $insts $count] {
    dict set spare_unit_of "spare_$cluster" [expr {$unit eq "" ? "all" : $unit}]
    add_spare_cluster "spare_$cluster" {*}$point [lindex $spare_mix [expr {$cluster % [llength $spare_mix]}]]
    incr cluster
  }
}
# Set only once every pin is joined, since a cell that must not be touched takes no new net.
foreach inst [concat $spares $spare_ties] {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { [$iterm getNet] setDoNotTouch 1 }
  }
}
utl::info FLW 812 "Spare cells: [llength $spares] gates and [llength $spare_ties] tie cells in $cluster clusters."

# PLACEMENT
# Only the new cells move, into free sites near where they were put.
detailed_placement
set new_boxes {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} { continue }
  set box [$inst getBBox]
  dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach filler $fillers {
  lassign $filler name master location orient
  set master_object [$db findMaster $master]
  lassign $location x y
  set x_end [expr {$x + [$master_object getWidth]}]
  set clear 1
  if {[dict exists $new_boxes $y]} {
    foreach span [dict get $new_boxes $y] {
      if {[lindex $span 0] < $x_end && [lindex $span 1] > $x} { set clear 0 }
    }
  }
  if {!$clear} { continue }
  set inst [odb::dbInst_create $block $master_object $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
filler_placement -prefix ECO_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# ROUTE
# The new cells' nets and the nets that lost or gained a pin lose their wires.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} { continue }
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
set rerouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
utl::info FLW 813 "Nets routed again: $rerouted."
set channel [open $out/touched_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
global_route -end_incremental
set antennas [close_routing]
check_placement -verbose
rename_port_nets

# Each cell of the start keeps its placement status.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_status $name]} {
    $inst setPlacementStatus [dict get $base_status $name]
  } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# CHANGE REPORT
set report [open $out/changes.txt w]
set after [cell_places]
set added {}
set moved 0
set resized 0
dict for {name place} $after {
  if {![dict exists $before $name]} { lappend added $name; continue }
  set old [dict get $before $name]
  if {[lindex $old 1] ne [lindex $place 1]} { incr resized }
  if {[lindex $old 0] ne [lindex $place 0] || [lindex $old 2] ne [lindex $place 2]} { incr moved }
}
set gone 0
set fill_gone 0
dict for {name place} $before {
  if {[dict exists $after $name]} { continue }
  if {[string match sg13g2_fill_* [lindex $place 1]]} { incr fill_gone } else { incr gone }
}
set fill_added 0
foreach name $added {
  if {[string match sg13g2_fill_* [lindex [dict get $after $name] 1]]} { incr fill_added }
}
puts $report [format "%-34s %d" "cells added" [expr {[llength $added] - $fill_added}]]
puts $report [format "%-34s %d" "cells removed" $gone]
puts $report [format "%-34s %d" "cells resized" $resized]
puts $report [format "%-34s %d" "cells moved" $moved]
puts $report [format "%-34s %d" "fill cells removed" $fill_gone]
puts $report [format "%-34s %d" "fill cells added" $fill_added]
puts $report [format "%-34s %d" "functional change cells added" [llength $cone_cells]]
puts $report [format "%-34s %d" "functional change repeaters added" $repeaters]
puts $report [format "%-34s %d" "functional change cells removed" [llength $removed_cells]]
puts $report [format "%-34s %d" "spare gates" [llength $spares]]
puts $report [format "%-34s %d" "nets routed again" $rerouted]
puts $report "removed: [lsort $removed_cells]"
close $report

# SPARE LIST
set report [open $out/spares.txt w]
foreach inst $spares {
  lassign [$inst getLocation] x y
  regexp {^(spare_\d+)_} [$inst getName] -> cluster
  puts $report [format "%-18s %-16s %10.2f %10.2f %s" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [dict get $spare_unit_of $cluster]]
}
close $report

# RESULTS
save_stage
write_verilog $out/$design.v

# PARASITICS BY CORNER
read_extraction
report_area_summary $out/summary.txt
report_timing_summary $out/summary.txt
report_clock_summary $out/summary.txt
report_route_summary $out/summary.txt "" $antennas
report_timing_files
