source [file join [file dirname [info script]] lib.tcl]

# DESIGN
load_stage global
check_constraints

# REPAIR
# Setup repair comes here already, against ideal clocks, so that the wires across the
# top's spine are sized before the tree is built; hold waits for the tree.
estimate_parasitics -placement
repair_design
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect
foreach supply {VDD VSS} {
  check_power_grid -net $supply {*}$power_grid_check
}

# RESULTS
save_stage
write_verilog $out/$design.v
estimate_parasitics -placement
report_area_summary $out/summary.txt
report_timing_summary $out/summary.txt

# TIMING REPORTS
# At the slow corner, with the derates and uncertainty of the constraints and the
# clocks still ideal. The worst endpoints first, then their paths in full.
report_checks -path_delay max -group_path_count 100 -format end > $out/setup_endpoints.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 3 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 100 -format end > $out/hold_endpoints.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $out/hold_paths.txt

# The 30 worst endpoints in one line each: slack, start, end, the pins on the path and
# the units whose registers and pins it passes, for the RTL owners.
set report [open $out/worst_paths.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 30 -sort_by_slack] {
  set units {}
  set pins 0
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[regexp {^([^./]+)\.} $name -> unit] && $unit ni $units} { lappend units $unit }
    incr pins
  }
  puts $report [format "%8.3f  %s -> %s  (%d pins; %s)" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    $pins [join $units ", "]]
}
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.txt
report_cell_usage -verbose > $out/cells.txt
