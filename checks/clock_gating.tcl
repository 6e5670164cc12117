set partition wse_stripe
set top neiva_wse
set gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set target 0.92

# INPUTS
foreach name {CLOCK_GATING_LIBS CLOCK_GATING_PARTITION_NETLIST CLOCK_GATING_TOP_NETLIST} {
  if {![info exists env($name)] || $env($name) eq ""} {
    error "CLOCK GATING FAIL $name is not set"
  }
}
foreach file [concat $env(CLOCK_GATING_LIBS) $env(CLOCK_GATING_PARTITION_NETLIST) $env(CLOCK_GATING_TOP_NETLIST)] {
  if {![file readable $file]} {
    error "CLOCK GATING FAIL cannot read $file"
  }
}

foreach lib $env(CLOCK_GATING_LIBS) {
  read_liberty $lib
}
read_verilog $env(CLOCK_GATING_PARTITION_NETLIST)
read_verilog $env(CLOCK_GATING_TOP_NETLIST)
link_design $top

# Link leaves a black box for every cell or module that it cannot find, so any leaf without
# a Liberty cell stops the count.
set unknown {}
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
  set instance [$leaves next]
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unknown [get_full_name $instance]
  }
}
$leaves finish
if {[llength $unknown] > 0} {
  error "CLOCK GATING FAIL [llength $unknown] instances without a Liberty cell, first [lindex $unknown 0]"
}

set partition_instances [get_cells -filter "ref_name == $partition" *]
if {[llength $partition_instances] == 0} {
  error "CLOCK GATING FAIL no $partition instance in $top"
}

# FLOPS
# Edge-triggered registers only, because the memories report their clock pins as registers too.
set registers [dict create]
foreach instance [all_registers -cells] {
  dict set registers $instance 1
}
set flop_level [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set instance [$pin instance]
  if {[get_property [get_property $instance liberty_cell] is_memory]} {
    continue
  }
  set path [split [get_full_name $instance] /]
  if {[llength $path] > 1} {
    dict set flop_level $pin [lindex $path 0]
  } else {
    dict set flop_level $pin $top
  }
}

# CLOCK PROPAGATION
# Walks forward from the seed pins through every combinational cell, and through a clock gate
# only from its clock input. A flop clock pin ends up ungated if any walk reaches it without
# passing a gate.
proc propagate {seeds} {
  global gate_cells flop_level registers
  set state [dict create]
  set queue $seeds
  set seen [dict create]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] source gated
    set connected [$source connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {![$pin is_leaf] || ![$pin is_load]} {
        continue
      }
      if {[dict exists $flop_level $pin]} {
        if {![dict exists $state $pin] || !$gated} {
          dict set state $pin $gated
        }
        continue
      }
      set instance [$pin instance]
      set cell [$instance liberty_cell]
      if {[lsearch -exact $gate_cells [get_name $cell]] >= 0} {
        if {[$pin port_name] eq "CLK"} {
          set next [list [$instance find_pin GCLK] 1]
          if {![dict exists $seen $next]} {
            dict set seen $next 1
            lappend queue $next
          }
        }
        continue
      }
      if {[dict exists $registers $instance] || [get_property $cell is_memory]} {
        continue
      }
      set pins [$instance pin_iterator]
      while {[$pins has_next]} {
        set output [$pins next]
        if {[$output is_driver]} {
          set next [list $output $gated]
          if {![dict exists $seen $next]} {
            dict set seen $next 1
            lappend queue $next
          }
        }
      }
      $pins finish
    }
    $connected finish
  }
  return $state
}

proc count {state pins} {
  set total 0
  set gated 0
  set unreached 0
  foreach pin $pins {
    incr total
    if {![dict exists $state $pin]} {
      incr unreached
    } elseif {[dict get $state $pin]} {
      incr gated
    }
  }
  return [list $total $gated $unreached]
}

proc report_line {label figures} {
  lassign $figures total gated unreached
  set fraction [expr {$total > 0 ? double($gated) / $total : 0.0}]
  puts [format "%-28s %8d %8d %8d %9d %8.2f%%" $label $total $gated \
    [expr {$total - $gated - $unreached}] $unreached [expr {100.0 * $fraction}]]
}

proc report_ungated {label state pins} {
  set groups [dict create]
  foreach pin $pins {
    if {![dict exists $state $pin] || ![dict get $state $pin]} {
      set path [split [get_full_name [$pin instance]] /]
      set group [lindex [split [lindex $path end] .] 0]
      if {[llength $path] > 1} {
        set group "[lindex $path 0]/$group"
      }
      dict incr groups $group
    }
  }
  foreach group [lsort [dict keys $groups]] {
    puts [format "ungated %-20s %-32s %6d" $label $group [dict get $groups $group]]
  }
}

# IN PLACE
# Every input port of the top starts a walk, so a flop that any port clocks without a gate is
# counted against the target, whichever clock it is on.
set seeds {}
set top_instance [sta::top_instance]
foreach port [get_ports -filter "direction == input" *] {
  lappend seeds [list [$top_instance find_pin [get_full_name $port]] 0]
}
set in_place [propagate $seeds]

puts [format "%-28s %8s %8s %8s %9s %9s" level flops gated ungated unreached fraction]
set all_pins [dict keys $flop_level]
set top_pins [dict keys [dict filter $flop_level value $top]]
report_line "$top own" [count $in_place $top_pins]
foreach instance $partition_instances {
  set name [get_full_name $instance]
  report_line "$name in place" [count $in_place [dict keys [dict filter $flop_level value $name]]]
}
set figures [count $in_place $all_pins]
report_line "all levels" $figures

# PARTITION ALONE
# The first instance walked from its own input pins shows what the partition gates by itself.
set first [lindex $partition_instances 0]
set first_name [get_full_name $first]
set seeds {}
set pins [$first pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  if {[get_property $pin direction] eq "input"} {
    lappend seeds [list $pin 0]
  }
}
$pins finish
set alone [propagate $seeds]
report_line "$partition alone" [count $alone [dict keys [dict filter $flop_level value $first_name]]]

# UNGATED GROUPS
report_ungated "in place" $in_place $all_pins
report_ungated "$partition alone" $alone [dict keys [dict filter $flop_level value $first_name]]

# RESULT
lassign $figures total gated unreached
if {$total == 0} {
  error "CLOCK GATING FAIL no flops found"
}
set fraction [expr {double($gated) / $total}]
if {$fraction < $target} {
  puts [format "CLOCK GATING FAIL %.2f%% of %d flops behind clock gates, target %.0f%%" \
    [expr {100.0 * $fraction}] $total [expr {100.0 * $target}]]
  exit 1
}
puts [format "CLOCK GATING PASS %.2f%% of %d flops behind clock gates, target %.0f%%" \
  [expr {100.0 * $fraction}] $total [expr {100.0 * $target}]]
