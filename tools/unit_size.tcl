# KEPT BORDERS
# The level's own script runs unchanged, with module borders kept for the count and any
# parameter override of UNIT_PARAMETERS. Logic is still optimized across the borders, so
# the cells other than buffers are those of the level's synthesis.
rename read_rtl read_rtl_as_written
proc read_rtl {args} {
  global env
  set_keep_hierarchy -all -across
  set overrides {}
  foreach parameter $env(UNIT_PARAMETERS) {
    lappend overrides -parameter $parameter
  }
  read_rtl_as_written {*}$overrides {*}$args
}
source [file join [file dirname [info script]] synth.tcl]

# CELLS BY UNIT
# A unit is an instance of the level, with the indices of generate loops dropped, so the
# lanes count as one row. Cells outside every instance are the level's own logic.
set fields {cells buffers ties flops}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} { continue }
  set path [split [get_property $cell full_name] /]
  if {[llength $path] > 1} {
    set instance [lindex $path 0]
    regsub -all {\[[0-9]+\]} $instance {} unit
  } else {
    set instance -
    set unit "(own logic)"
  }
  if {![info exists unit_cells($unit)]} {
    foreach field $fields { set unit_${field}($unit) 0 }
    set unit_area($unit) 0.0
    set unit_instances($unit) {}
  }
  if {[lsearch -exact $unit_instances($unit) $instance] < 0} { lappend unit_instances($unit) $instance }
  if {[get_property $cell is_buffer]} {
    incr unit_buffers($unit)
  } elseif {[string match sg13g2_tie* $master]} {
    incr unit_ties($unit)
  } else {
    incr unit_cells($unit)
    set unit_area($unit) [expr {$unit_area($unit) + [get_property $cell area]}]
    if {[string match sg13g2_*dfr* $master]} { incr unit_flops($unit) }
  }
}

set report [open $out/units.txt w]
set line "%-22s %9s %8s %8s %6s %7s %10s"
puts $report [format $line unit instances cells buffers ties flops "area um2"]
foreach field $fields { set unit_total($field) 0 }
set unit_total(area) 0.0
foreach unit [lsort [array names unit_cells]] {
  set copies [llength $unit_instances($unit)]
  if {$unit eq "(own logic)"} { set copies - }
  puts $report [format $line $unit $copies $unit_cells($unit) $unit_buffers($unit) $unit_ties($unit) \
    $unit_flops($unit) [format %.0f $unit_area($unit)]]
  foreach field [concat $fields area] {
    set unit_total($field) [expr {$unit_total($field) + [set unit_${field}($unit)]}]
  }
}
puts $report [format $line total - $unit_total(cells) $unit_total(buffers) $unit_total(ties) \
  $unit_total(flops) [format %.0f $unit_total(area)]]
if {$env(UNIT_PARAMETERS) eq ""} {
  puts $report "parameters as written"
} else {
  puts $report "parameters $env(UNIT_PARAMETERS)"
}
close $report
