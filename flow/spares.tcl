# SPARE CELLS
# Clusters of unused gates for later metal-only changes, spread over the logic of each unit by
# cell count, as the level's spares.tcl lists them. They are added after global placement and
# legalized with the rest. Each cluster's inputs are tied low, at most eight pins to a tie cell.
set block [ord::get_db_block]
set db [ord::get_db]
set spares {}
set spare_ties {}
set spare_unit_of {}

proc spare_cell {master name x y} {
  set master_object [$::db findMaster $master]
  if {$master_object eq "NULL"} { utl::error FLW 801 "No cell $master for $name." }
  if {[$::block findInst $name] ne "NULL"} { utl::error FLW 802 "The layout has a cell $name already." }
  set inst [odb::dbInst_create $::block $master_object $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Cluster centres: the unit's cells sorted into columns by x and each column into rows by y,
# one centre for each group.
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

proc add_spare_cluster {name x y masters} {
  set tie_pins 8
  set ties 0
  set tied $tie_pins
  set net NULL
  set step [ord::microns_to_dbu 4.0]
  set offset 0
  foreach master $masters {
    set inst [spare_cell $master "${name}_[llength $::spares]" [expr {$x + $offset}] $y]
    set offset [expr {$offset + $step}]
    lappend ::spares $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
      if {$tied == $tie_pins} {
        set tie [spare_cell sg13g2_tielo "${name}_tie_$ties" [expr {$x + $offset}] $y]
        set offset [expr {$offset + $step}]
        lappend ::spare_ties $tie
        set net [odb::dbNet_create $::block "${name}_tie_${ties}_net"]
        [$tie findITerm L_LO] connect $net
        incr ties
        set tied 0
      }
      $iterm connect $net
      incr tied
    }
  }
}

set cluster 0
foreach {unit count} $spare_units {
  set insts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
    if {![string match "$unit.*" [$inst getName]]} { continue }
    lappend insts $inst
  }
  if {![llength $insts]} { utl::error FLW 811 "No cells of unit $unit for spares." }
  foreach point [spare_points $insts $count] {
    dict set spare_unit_of "spare_$cluster" $unit
    add_spare_cluster "spare_$cluster" {*}$point [lindex $spare_mix [expr {$cluster % [llength $spare_mix]}]]
    incr cluster
  }
}

# Repair must leave the spares and their ties alone. The flops stay free, since the tree
# builder stops on a register that must not be touched; their clock pins are tied low.
foreach inst [concat $spares $spare_ties] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} { continue }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { [$iterm getNet] setDoNotTouch 1 }
  }
}
utl::info FLW 812 "Spare cells: [llength $spares] gates and [llength $spare_ties] tie cells in $cluster clusters."

set report [open $out/spares.txt w]
foreach inst $spares {
  lassign [$inst getLocation] x y
  regexp {^(spare_\d+)_} [$inst getName] -> cluster_name
  puts $report [format "%-18s %-16s %10.2f %10.2f %s" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [dict get $spare_unit_of $cluster_name]]
}
close $report
