source [file join [file dirname [info script]] lib.tcl]

# DESIGN
set ::clock_tree_built 1
load_stage global_route
check_constraints

# DETAILED ROUTE
detailed_route -output_drc $out/drc.rpt -verbose 1
if {![file exists $out/drc.rpt]} {
  utl::error FLW 602 "The router wrote no report of its violations."
}
set antennas [check_antennas -report_file $out/antennas.txt]

# RESULTS
# Saved before extraction, which drops the router's patches.
save_stage
write_verilog $out/$design.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $::env(KIT_EXTRACTION)
report_area_summary $out/summary.txt
report_timing_summary $out/summary.txt
report_clock_summary $out/summary.txt
report_route_summary $out/summary.txt "" $antennas
report_timing_files
