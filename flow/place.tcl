source [file join [file dirname [info script]] lib.tcl]

# DESIGN
load_stage global
check_constraints

# BUFFER TREES
# A level whose nets span more than repair can buffer well builds their trees first.
if {[file exists $flow_dir/$design/trees.tcl]} {
  source $flow_dir/$design/trees.tcl
}

# PORT BUFFERS
# Every port that switches gets a buffer of its own, as sign-off asks. The clock port is
# left to the tree.
buffer_ports

# REPAIR
# Setup repair comes here already, against ideal clocks, so that the wires across the
# top's spine are sized before the tree is built; hold waits for the tree.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup

# SPARE CELLS
if {[file exists $flow_dir/$design/spares.tcl]} {
  source $flow_dir/$design/spares.tcl
  source $flow_dir/spares.tcl
}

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
# clocks still ideal.
report_timing_files
