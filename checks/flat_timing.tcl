# FLAT TIMING
# One mode at one corner a session, so no corner's delays leak into another's clocks.
# With FLAT_VIEW_LIB set, the session times the top through that Liberty view of the partition
# instead, and compares the paths through the partition's ports with the flat session's.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set partitions {u_stripe0 u_stripe1 u_stripe2 u_stripe3}
set insertion_limit 5.1                        ;# specification, Budgets
set skew_limit 0.7                             ;# specification, Budgets
# A view may be off by 2% of the core period in setup, the drift that sign-off allows a
# recorded slack, and by the 0.05 ns hold uncertainty in hold, since a larger error in a
# view could hide a hold miss that the margin was meant to cover.
set view_tolerance {setup 0.174 hold 0.050}
set view [expr {[info exists ::env(FLAT_VIEW_LIB)] && $::env(FLAT_VIEW_LIB) ne ""}]
set failed 0

proc verdict {pass name figure} {
  puts "[expr {$pass ? "PASS" : "FAIL"}] flat_timing.$name $figure"
  if {!$pass} { set ::failed 1 }
}

proc need {file} {
  if {![file readable $file]} {
    puts "FAIL flat_timing.inputs cannot read $file"
    exit 1
  }
}

# DESIGN
if {$view} {
  set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_VIEW_LIB) $::env(FLAT_TOP_NETLIST) \
    $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC) $::env(FLAT_PORT_FIGURES)]
  foreach file $inputs { need $file }
  foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
  read_liberty $::env(FLAT_VIEW_LIB)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design neiva_wse
  read_spef $::env(FLAT_TOP_SPEF)
} else {
  set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_TOP_NETLIST) \
    $::env(FLAT_PARTITION_SPEF) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)]
  foreach file $inputs { need $file }
  foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
  read_verilog $::env(FLAT_PARTITION_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design neiva_wse
  read_spef $::env(FLAT_TOP_SPEF)
  foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
  }
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# PARTITION PORTS
# Worst setup and hold slack of the register-to-register paths that pass a partition's port,
# its clock aside. Flat these are hierarchical pins, and with the views the pins of the Liberty
# cell, where a path may also end. Paths from or to the top's own ports are left out: their
# outside delays count from the mean clock arrival of the session's registers, which moves by
# 0.15 ns between the two sessions without any error in a view.
proc port_slacks {} {
  set pins {}
  foreach partition $::partitions {
    foreach pin [get_pins $partition/*] {
      if {[lindex [split [get_full_name $pin] /] end] ne "clk"} { lappend pins $pin }
    }
  }
  set slacks [dict create pins [llength $pins]]
  foreach {label kind} {setup max hold min} {
    set worst ""
    foreach end [find_timing_paths -from [all_registers] -through $pins -to [all_registers] -path_delay $kind \
                   -group_path_count 1 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    dict set slacks $label $worst
  }
  return $slacks
}

if {$view} {
  set channel [open $::env(FLAT_PORT_FIGURES)]
  set flat [read $channel]
  close $channel
  set views [port_slacks]
  foreach label {pins setup hold} {
    if {![dict exists $flat $label] || [dict get $flat $label] eq ""} {
      verdict 0 views.$mode.$corner "no $label figure in $::env(FLAT_PORT_FIGURES)"
      exit 1
    }
  }
  if {[dict get $views pins] != [dict get $flat pins]} {
    verdict 0 views.$mode.$corner "[dict get $views pins] partition pins with the views, [dict get $flat pins] flat"
    exit 1
  }
  foreach label {setup hold} {
    set tolerance [dict get $view_tolerance $label]
    if {[dict get $views $label] eq ""} {
      verdict 0 views.$label.$mode.$corner "no path through the partition's ports"
      continue
    }
    set difference [expr {[dict get $views $label] - [dict get $flat $label]}]
    verdict [expr {abs($difference) <= $tolerance}] views.$label.$mode.$corner \
      [format "views %.3f ns flat %.3f ns difference %+.3f ns, tolerance %.3f, view %s" \
        [dict get $views $label] [dict get $flat $label] $difference $tolerance [file tail $::env(FLAT_VIEW_LIB)]]
  }
  exit $failed
}

# SLACK
set figures {}
foreach {label kind} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $kind]]
  verdict [expr {$worst >= 0.0}] $label.$mode.$corner [format "wns %.3f ns tns %.3f ns" $worst $total]
  if {$worst < 0.0} {
    report_checks -path_delay $kind -group_path_count 5 -endpoint_path_count 1 -digits 3
  }
}

# PORT SLACK
set ports [port_slacks]
foreach label {setup hold} {
  if {[dict get $ports $label] eq ""} {
    verdict 0 ports.$label.$mode.$corner "no path through the partition's ports"
  }
}
if {[info exists ::env(FLAT_PORT_FIGURES)] && $::env(FLAT_PORT_FIGURES) ne ""} {
  set channel [open $::env(FLAT_PORT_FIGURES) w]
  puts $channel $ports
  close $channel
}

# CLOCK INSERTION AND SKEW
# Every register of both levels, by each clock's own paths, since the pins' arrival property
# also counts data that reaches a clock pin. Skew is judged within each clock: clk and reg_clk
# are asynchronous in the functional mode.
proc clock_arrivals {pin} {
  set arrivals {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp { (\S+) [\^v] \(clock prop\)} [$path tag] -> clock]} { continue }
      set arrival [sta::time_sta_ui [$path arrival]]
      if {![dict exists $arrivals $clock] || $arrival > [dict get $arrivals $clock]} {
        dict set arrivals $clock $arrival
      }
    }
    $paths finish
  }
  return $arrivals
}

if {$mode in {func scan_shift}} {
  set by_clock {}
  foreach pin [all_registers -clock_pins] {
    dict for {clock arrival} [clock_arrivals $pin] { dict lappend by_clock $clock $arrival }
  }
  if {![dict exists $by_clock clk] || [llength [dict get $by_clock clk]] < 4 * 6000} {
    verdict 0 clock_pins.$mode "only [expr {[dict exists $by_clock clk] ? [llength [dict get $by_clock clk]] : 0}] register clock pins with an arrival of clk"
  }
  dict for {clock arrivals} $by_clock {
    set arrivals [lsort -real $arrivals]
    set total 0.0
    foreach arrival $arrivals { set total [expr {$total + $arrival}] }
    set first [lindex $arrivals 0]
    set last [lindex $arrivals end]
    verdict [expr {$last <= $insertion_limit}] insertion.$mode.$clock \
      [format "min %.3f mean %.3f max %.3f ns over %d pins, limit %.1f" $first \
        [expr {$total / [llength $arrivals]}] $last [llength $arrivals] $insertion_limit]
    verdict [expr {$last - $first <= $skew_limit}] skew.$mode.$clock \
      [format "%.3f ns, limit %.1f" [expr {$last - $first}] $skew_limit]
  }
}
exit $failed
