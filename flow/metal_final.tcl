source [file join [file dirname [info script]] lib.tcl]

# DESIGN
# The spliced DEF: release 1.2's layout with the change's connections and the touched nets'
# new wires. It is the stage's layout as it stands; this session checks it, keeps it as a
# database and writes the netlist, parasitics and reports.
set ::clock_tree_built 1
read_repair_libraries
read_lefs
read_def $out/$design.def
kit_settings
read_constraints
uplevel #0 [list source $::flow_dir/$::design/setup.tcl]

set block [ord::get_db_block]
set channel [open $out/core_area.txt]
lassign [read $channel] x0 y0 x1 y1
close $channel
$block setCoreArea [odb::Rect $x0 $y0 $x1 $y1]
set antennas [check_antennas -report_file $out/antennas.txt]
if {$antennas > 0} { utl::error FLW 851 "The spliced layout has $antennas antenna nets." }
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} { utl::error FLW 852 "Nets without wires: [lrange $unrouted 0 9]" }

# RESULTS
write_db $out/$design.odb
write_verilog $out/$design.v

# PARASITICS BY CORNER
read_extraction
report_area_summary $out/summary.txt
report_timing_summary $out/summary.txt
report_clock_summary $out/summary.txt
report_route_summary $out/summary.txt "" $antennas
report_timing_files
