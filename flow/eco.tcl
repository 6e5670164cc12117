source [file join [file dirname [info script]] lib.tcl]

# DESIGN
set ::clock_tree_built 1
load_stage route
check_constraints

read_extraction
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits_before.txt

# CELLS BEFORE THE ECO
set before [cell_places]

# REPAIR
# Only new and resized cells may move: the others are locked through legalization.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# NETS TO ROUTE AGAIN
# Every net on a cell that is new, resized or moved loses its wires and is routed anew.
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] \
      [[$inst getMaster] getName] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set added 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} { incr added }
}
puts "ECO: $added cells added, [dict size $touched] nets routed again"
global_route -end_incremental

# ROUTE
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set antennas [close_routing]
check_placement -verbose

rename_port_nets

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
