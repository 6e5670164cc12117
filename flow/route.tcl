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

# PARASITICS BY CORNER
# The kit's rules hold one nominal model. The slow corner's max RC and the fast corner's
# min RC are that extraction with every capacitance 12% up and down, by the file's unit.
write_spef $out/${design}_typ.spef
set channel [open $out/${design}_typ.spef]
set nominal [read $channel]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled]} {
    utl::error FLW 603 "The parasitics give no capacitance unit of 1 PF."
  }
  set channel [open $out/${design}_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
}
unset nominal scaled
report_area_summary $out/summary.txt
report_timing_summary $out/summary.txt
report_clock_summary $out/summary.txt
report_route_summary $out/summary.txt "" $antennas
report_timing_files
