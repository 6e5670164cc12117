source [file join [file dirname [info script]] lib.tcl]

# DESIGN
# The ECO's routed database at one corner with its extracted wires, timed in one mode.
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
read_libraries $corner
read_db $build/$design/patch/$design.odb
source $flow_dir/$design/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/$design/$mode.sdc
read_spef $build/$design/patch/${design}_$corner.spef

# PATHS THROUGH THE CHANGE
# The worst setup and hold paths through the spare cells that took the metal change, as the
# ECO stage lists them.
set channel [open $build/$design/patch/roles.txt]
set names [lmap line [split [string trim [read $channel]] \n] { lindex $line 1 }]
close $channel
set changed [get_cells -quiet $names]
if {![llength $names] || [llength $changed] != [llength $names]} {
  utl::error FLW 901 "The layout lacks cells of the metal change: [llength $changed] of [llength $names] found."
}
set report [open $out/eco_paths_${mode}_$corner.txt w]
foreach {check label} {max setup min hold} {
  set paths [find_timing_paths -path_delay $check -through [get_pins -of_objects $changed -filter "direction == output"] \
    -group_path_count 5 -sort_by_slack]
  foreach path $paths {
    puts $report [format "%-5s %8.3f  %s -> %s" $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
report_checks -path_delay max -through [get_pins -of_objects $changed -filter "direction == output"] \
  -fields {fanout capacitance slew} -digits 3 >> $out/eco_paths_${mode}_$corner.txt
