# FLAT TIMING
# One mode at one corner a session, so no corner's delays leak into another's clocks.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set partitions {u_stripe0 u_stripe1 u_stripe2 u_stripe3}
set insertion_limit 5.1                        ;# specification, Budgets
set skew_limit 0.7                             ;# specification, Budgets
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
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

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

# CLOCK INSERTION AND SKEW
# Every register of both levels at the slow corner, by each clock's own paths, since the
# pins' arrival property also counts data that reaches a clock pin. Skew is judged within
# each clock: clk and reg_clk are asynchronous in the functional mode.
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

if {$corner eq "slow" && $mode in {func scan_shift}} {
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
