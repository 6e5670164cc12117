# SETTINGS FROM MAKE
set design $env(FLOW_DESIGN)
set out $env(FLOW_OUT)
set_thread_count $env(FLOW_THREADS)

# LIBRARIES
# The first Liberty file sets the units, so the standard cells go ahead of the macros.
foreach lib $env(KIT_LIBS_slow) {
  read_liberty $lib
}
read_lef -tech $env(KIT_TECH_LEF)
read_lef -library [concat $env(KIT_CELL_LEF) $env(KIT_MACRO_LEFS)]
set_dont_use -quiet $env(KIT_DONT_USE)

# REGISTERS
# Registers pair by name with the RTL for the sign-off checks, and keep their polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
# Gates that the RTL places stay; enables of register groups get the test-enable gate.
set_clock_gating -cells sg13g2_slgcp_1

# SOURCES
# Modules are found in the RTL folder by name, one module a file.
set blackboxes {}
foreach box $env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $box
}
read_rtl -top $design -library_dir $env(RTL_DIR) {*}$blackboxes $env(RTL_DIR)/$design.v
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(FLOW_SDC)

# BUILD
synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/$design.v

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_self_check > $out/self_check.txt

# CELLS AND AREA
# Buffers are counted apart, since placement removes and rebuilds most of them.
set count(all) 0
set count(buffer) 0
set count(register) 0
set count(gate) 0
set count(macro) 0
set area(all) 0.0
set area(buffer) 0.0
set area(macro) 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set size [get_property $cell area]
  if {$size eq ""} { set size 0.0 }
  incr count(all)
  set area(all) [expr {$area(all) + $size}]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    incr count(macro)
    set area(macro) [expr {$area(macro) + $size}]
  } elseif {[get_property $cell is_buffer]} {
    incr count(buffer)
    set area(buffer) [expr {$area(buffer) + $size}]
  } elseif {[string match sg13g2_*dfr* $master]} {
    incr count(register)
  } elseif {[string match sg13g2_*lgcp* $master]} {
    incr count(gate)
  }
}
set logic_area [expr {$area(all) - $area(macro)}]
set summary [open $out/summary.txt w]
puts $summary [format "%-28s %s" design $design]
puts $summary [format "%-28s %d" "standard cells" [expr {$count(all) - $count(macro)}]]
puts $summary [format "%-28s %.0f" "standard cell area um2" $logic_area]
puts $summary [format "%-28s %d" "buffers" $count(buffer)]
puts $summary [format "%-28s %.0f" "buffer area um2" $area(buffer)]
puts $summary [format "%-28s %d" "cells without buffers" [expr {$count(all) - $count(macro) - $count(buffer)}]]
puts $summary [format "%-28s %.0f" "area without buffers um2" [expr {$logic_area - $area(buffer)}]]
puts $summary [format "%-28s %d" "flops" $count(register)]
puts $summary [format "%-28s %d" "clock gates" $count(gate)]
puts $summary [format "%-28s %d" "macros and blocks" $count(macro)]
puts $summary [format "%-28s %.0f" "macro area um2" $area(macro)]
close $summary
