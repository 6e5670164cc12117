source [file join [file dirname [info script]] lib.tcl]

# DESIGN
# The routed database at one corner with its extracted wires, timed in one mode.
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
read_libraries $corner
read_db $build/$design/patch/$design.odb
source $flow_dir/$design/setup.tcl
read_spef $build/$design/patch/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/$design/$mode.sdc
# The constraints set port loads after the parasitics were read, so these are read again.
read_spef $build/$design/patch/${design}_$corner.spef

# REGISTER PORT FLOPS
# Every register whose clock comes from the register port's clock mux, through buffers,
# delay cells and clock gates.
proc registers_behind {mux} {
  set found {}
  set open [list [[[[ord::get_db_block] findInst $mux] findITerm X] getNet]]
  while {[llength $open]} {
    set next {}
    foreach net $open {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master findMTerm GCLK] ne "NULL"} {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[[$iterm getMTerm] getName] in {CLK GATE}} {
          lappend found [$inst getName]
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set open $next
  }
  return [lsort -unique $found]
}

set port_names [registers_behind [lindex $clock_mux_outputs 0]]
if {![llength $port_names]} {
  utl::error FLW 701 "No register hangs on the register port's clock mux."
}
set port_registers {}
foreach name $port_names {
  dict set port_registers [sta::find_instance $name] 1
}
set core_registers {}
foreach register [all_registers -cells] {
  if {![dict exists $port_registers $register]} { lappend core_registers $register }
}
set port_registers [dict keys $port_registers]

# LAUNCH CLOCK ARRIVAL
# The early arrival of the launching clock at the clock pin of the register that starts a
# path. Data paths carry no clock tag, so only the clock pin gives one.
proc launch_arrival {path_end} {
  set clock [get_full_name [get_property $path_end startpoint_clock]]
  set instance [[get_property $path_end startpoint] instance]
  set earliest ""
  foreach pin [get_pins -of_objects [get_cells [get_full_name $instance]]] {
    foreach vertex [$pin vertices] {
      set paths [$vertex path_iterator rise min]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp { (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> tagged] || $tagged ne $clock} { continue }
        set arrival [sta::time_sta_ui [$path arrival]]
        if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
      }
      $paths finish
    }
  }
  if {$earliest eq ""} {
    utl::error FLW 703 "No clock reaches [get_full_name $instance]."
  }
  return $earliest
}

# HOLD BETWEEN THE DOMAINS
# Each direction gets its worst paths in full with the clock trees expanded, and one line
# for each of its 20 worst endpoints: the slack and the clock arrivals at the launching and
# the capturing register.
set summary [open $out/capture_hold_$corner.txt w]
puts $summary "$mode at $corner: [llength $port_registers] registers behind the register port's clock mux,\
  [llength $core_registers] others"
foreach {label from to} [list port_to_core $port_registers $core_registers core_to_port $core_registers $port_registers] {
  report_checks -path_delay min -from $from -to $to -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/capture_hold_${label}_$corner.rpt
  puts $summary "\n$label"
  puts $summary [format "%8s %8s %8s %-8s  %s" slack launch capture clocks "startpoint -> endpoint"]
  set paths [find_timing_paths -path_delay min -from $from -to $to -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    utl::error FLW 702 "No hold path runs $label."
  }
  foreach path $paths {
    set clocks [get_full_name [get_property $path startpoint_clock]]/[get_full_name [get_property $path endpoint_clock]]
    puts $summary [format "%8.3f %8.3f %8.3f %-8s  %s -> %s" [get_property $path slack] [launch_arrival $path] \
      [sta::time_sta_ui [$path target_clk_arrival]] $clocks \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $summary
