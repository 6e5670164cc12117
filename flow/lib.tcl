# SETTINGS FROM MAKE
set design $::env(FLOW_DESIGN)
set out $::env(FLOW_OUT)
set build $::env(FLOW_BUILD)
set flow_dir [file dirname [info script]]
set stage_start [clock seconds]
file mkdir $out

# REPAIR DEFAULTS
# A level's setup.tcl may change these, and the layout tool's hooks may add options.
set place_repair_overflow 1.0
set cap_margin 0
set hold_repair_options {}

# KIT AND BLOCK VIEWS
proc block_views {pattern} {
  set views {}
  foreach view $::env(FLOW_BLOCK_VIEWS) {
    if {[string match $pattern [file tail $view]]} { lappend views $view }
  }
  return $views
}

proc read_lefs {} {
  read_lef $::env(KIT_TECH_LEF)
  read_lef $::env(KIT_CELL_LEF)
  foreach lef [concat $::env(KIT_MACRO_LEFS) [block_views *.lef]] {
    read_lef $lef
  }
}

proc read_libraries {corner} {
  foreach lib [concat $::env(KIT_LIBS_$corner) [block_views *_${corner}_*.lib]] {
    read_liberty $lib
  }
}

# Wire values and barred cells are not kept in the database, so every stage sets them.
# The extraction rules make the estimates foretell extraction.
# The platform's RC file gives the vias a tenth of the resistance that the technology
# LEF states, and extraction takes the database's values, so the LEF's are put back.
proc lef_cut_resistances {} {
  set channel [open $::env(KIT_TECH_LEF)]
  set layer ""
  set cut 0
  set resistances {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name; set cut 0 }
    if {[regexp {^\s*TYPE\s+CUT\s*;} $line]} { set cut 1 }
    if {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} { dict set resistances $layer $ohms }
    if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} { set layer ""; set cut 0 }
  }
  close $channel
  if {![dict size $resistances]} {
    utl::error FLW 604 "The technology LEF gives no cut resistance."
  }
  dict for {name ohms} $resistances {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
  }
}

proc kit_settings {} {
  source $::env(KIT_RC)
  lef_cut_resistances
  set_extraction_rules_file $::env(KIT_EXTRACTION)
  foreach pattern $::env(KIT_DONT_USE) {
    set_dont_use [get_lib_cells -quiet $pattern]
  }
  set hook [file join $::env(FLOW_HOOKS) $::design.tcl]
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

# TRACKS
# The platform's tracks miss the cells' pin grid. Pitches of 0.48 um across and 0.42 um
# up on Metal1 to Metal5 match it.
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# PIN ROWS
# Ports are taken in the order of the patterns, each bus from bit 0 up. A port that no
# pattern names stops the floorplan, so a new port gets a place by decision.
proc bit_order {a b} {
  regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $a -> name_a bit_a
  regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $b -> name_b bit_b
  if {$name_a ne $name_b} { return [string compare $name_a $name_b] }
  return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

proc ordered_ports {patterns} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend ports [$bterm getName] }
  }
  set ordered {}
  foreach pattern $patterns {
    set group {}
    foreach port $ports {
      if {[string match $pattern $port] && $port ni $ordered} { lappend group $port }
    }
    lappend ordered {*}[lsort -command bit_order $group]
  }
  set stray {}
  foreach port $ports {
    if {$port ni $ordered} { lappend stray $port }
  }
  if {[llength $stray]} {
    utl::error FLW 111 "Ports in no pin group: $stray"
  }
  return $ordered
}

# Neighbouring pins alternate between the layers, each pin at the given step from the
# last along a south (x) or west (y) edge.
proc place_pin_row {ports edge start step layers} {
  set index 0
  foreach port $ports {
    set along [expr {$start + $index * $step}]
    set location [expr {$edge eq "south" ? [list $along 0] : [list 0 $along]}]
    place_pin -pin_name $port -layer [lindex $layers [expr {$index % [llength $layers]}]] \
      -location $location -force_to_die_boundary
    incr index
  }
  return [expr {$start + ($index - 1) * $step}]
}

# CHECKED STEPS
# A step fails the stage when it warns of a name in the constraints that matches
# nothing, of an endpoint without a constraint or of a register without a clock.
proc fail_on_warnings {what pattern body} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $body} result options]
  set said [utl::teeStringEnd]
  if {$failed} { return -options $options $result }
  set warnings {}
  foreach line [split $said \n] {
    if {[regexp -nocase {warning} $line] && [regexp $pattern $line]} { lappend warnings $line }
  }
  if {[llength $warnings]} {
    utl::error FLW 101 "$what gave [llength $warnings] warnings:\n[join $warnings \n]"
  }
}

proc read_constraints {} {
  fail_on_warnings "The constraints" {not found|does nothing|matches no|empty} {
    read_sdc $::env(FLOW_SDC)
  }
}

# Behind the tree the timer lists the unread input ports among the unconstrained
# endpoints, so those are taken off that list first.
proc tied_pin {name} {
  set iterm [[ord::get_db_block] findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set said [utl::teeStringEnd]
  set block [ord::get_db_block]
  set warnings {}
  set listing ""
  foreach line [split $said \n] {
    if {[regexp {^Warning: There} $line]} {
      set listing [expr {[regexp {unconstrained endpoints} $line] ? "endpoints"
        : [regexp {unclocked register} $line] ? "unclocked" : "other"}]
      lappend warnings [list $line {}]
    } elseif {$listing eq "endpoints" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
          && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} { continue }
      lset warnings end 1 [concat [lindex $warnings end 1] [list $name]]
    } elseif {$listing eq "unclocked" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
      # Spare flops have their clock pins tied low
      if {[tied_pin $name]} { continue }
      lset warnings end 1 [concat [lindex $warnings end 1] [list $name]]
    } elseif {![regexp {^\s} $line]} {
      set listing ""
    }
  }
  set left {}
  foreach warning $warnings {
    lassign $warning line names
    if {[regexp {unconstrained endpoints|unclocked register} $line] && ![llength $names]} { continue }
    lappend left "$line [lrange $names 0 9]"
  }
  if {[llength $left]} {
    utl::error FLW 101 "The timing checks gave [llength $left] warnings:\n[join $left \n]"
  }
}

# STAGE LOAD
# Repairs see the slow and the fast corner together, so that hold is mended where it is
# shortest. Setup binds at the slow corner alone.
proc read_repair_libraries {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [concat $::env(KIT_LIBS_$corner) [block_views *_${corner}_*.lib]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_stage {from} {
  read_repair_libraries
  read_db $::build/$::design/$from/$::design.odb
  kit_settings
  read_constraints
  uplevel #0 [list source $::flow_dir/$::design/setup.tcl]
}

proc save_stage {} {
  write_db $::out/$::design.odb
  write_def $::out/$::design.def
}

# AREA REPORT
# Utilization counts cells and macros over the core, as sign-off does, and fill cells
# count as free sites.
proc report_area_summary {file} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set cells 0
  set cell_area 0.0
  set macros 0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} { continue }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  set report [open $file w]
  puts $report [format "%-28s %.2f x %.2f" "die um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  puts $report [format "%-28s %.2f x %.2f" "core um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
  puts $report [format "%-28s %d" "macros and blocks" $macros]
  puts $report [format "%-28s %.0f" "macro area um2" $macro_area]
  puts $report [format "%-28s %d" "standard cells" $cells]
  puts $report [format "%-28s %.0f" "standard cell area um2" $cell_area]
  puts $report [format "%-28s %.1f" "utilization percent" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $report [format "%-28s %.1f" "rows filled percent" [expr {100.0 * $cell_area / $row_area}]]
  puts $report [format "%-28s %d" "run time s" [expr {[clock seconds] - $::stage_start}]]
  close $report
}

# TIMING REPORTS
proc report_timing_summary {file} {
  set report [open $file a]
  foreach {label command} {
    "setup wns ns" {sta::worst_slack_cmd max}
    "setup tns ns" {sta::total_negative_slack_cmd max}
    "hold wns ns" {sta::worst_slack_cmd min}
    "hold tns ns" {sta::total_negative_slack_cmd min}
  } {
    puts $report [format "%-24s %.3f" $label [sta::time_sta_ui [eval $command]]]
  }
  close $report
}

# The worst endpoints first, then their paths in full, and the 30 worst endpoints in one
# line each: slack, start, end, the pins on the path and the units whose registers and
# pins it passes, for the RTL owners.
proc report_timing_files {} {
  set out $::out
  report_checks -path_delay max -group_path_count 100 -format end > $out/setup_endpoints.txt
  report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 3 > $out/setup_paths.txt
  report_checks -path_delay min -group_path_count 100 -format end > $out/hold_endpoints.txt
  report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $out/hold_paths.txt
  set report [open $out/worst_paths.txt w]
  foreach path [find_timing_paths -path_delay max -group_path_count 30 -sort_by_slack] {
    set units {}
    set pins 0
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {[regexp {^([^./]+)\.} $name -> unit] && $unit ni $units} { lappend units $unit }
      incr pins
    }
    puts $report [format "%8.3f  %s -> %s  (%d pins; %s)" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      $pins [join $units ", "]]
  }
  close $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.txt
  report_cell_usage -verbose > $out/cells.txt
}

# CLOCK ARRIVALS
# The late rising arrival of each clock at a pin, over that clock's own paths only. The
# pin's arrival property also counts data that reaches a clock pin, such as a select
# input of a clock mux whose input delay counts from the mean clock arrival.
proc clock_arrivals {pin} {
  set arrivals {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp { (\S+) [\^v] \(clock (?:prop|ideal)\)} [$path tag] -> clock]} { continue }
      set arrival [sta::time_sta_ui [$path arrival]]
      if {![dict exists $arrivals $clock] || $arrival > [dict get $arrivals $clock]} {
        dict set arrivals $clock $arrival
      }
    }
    $paths finish
  }
  return $arrivals
}

# The latest arrival at a pin over the given clocks, or over all clocks.
proc clock_arrival {pin {clocks {}}} {
  set latest ""
  dict for {clock arrival} [clock_arrivals $pin] {
    if {[llength $clocks] && $clock ni $clocks} { continue }
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  return $latest
}

# CLOCK REPORT
# Insertion delay is the late arrival at the clock pins of the registers and the SRAMs,
# derates included; the spread of those arrivals is the skew that the tree built.
# report_clock_skew adds the difference of the early and late derates on top.
# A block with a clock tree of its own counts by its registers: the arrival at its clock
# pin plus the latency range that its view gives.
# The figures are those of the clock that reaches the most registers, at every register
# that it reaches; every other clock gets its own count and range.
proc report_clock_summary {file} {
  set by_clock {}
  foreach pin [all_registers -clock_pins] {
    dict for {clock arrival} [clock_arrivals $pin] {
      dict lappend by_clock $clock [list $pin $arrival]
    }
  }
  set main ""
  dict for {clock entries} $by_clock {
    if {$main eq "" || [llength $entries] > [llength [dict get $by_clock $main]]} { set main $clock }
  }
  if {$main eq ""} {
    utl::error FLW 133 "No clock reaches a register."
  }
  set arrivals {}
  set block_arrivals {}
  set views [block_views *_slow_*.lib]
  foreach entry [dict get $by_clock $main] {
    lassign $entry pin arrival
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    set view [lsearch -inline $views */[$master getName]_slow_*.lib]
    if {[$master isBlock] && $view ne ""} {
      lassign [block_clock_latency $view [get_property $pin slew_max_rise]] early late
      lappend block_arrivals [list $arrival [expr {$arrival + $early}] [expr {$arrival + $late}]]
      continue
    }
    lappend arrivals $arrival
  }
  set arrivals [lsort -real $arrivals]
  set total 0.0
  foreach arrival $arrivals { set total [expr {$total + $arrival}] }
  set report [open $file a]
  puts $report [format "%-24s %d" "clock pins" [llength $arrivals]]
  puts $report [format "%-24s %.3f" "clock latency min ns" [lindex $arrivals 0]]
  puts $report [format "%-24s %.3f" "clock latency mean ns" [expr {$total / [llength $arrivals]}]]
  puts $report [format "%-24s %.3f" "clock latency max ns" [lindex $arrivals end]]
  puts $report [format "%-24s %.3f" "clock arrival spread ns" [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  if {[llength $block_arrivals]} {
    set pins [lsort -real [lmap entry $block_arrivals { lindex $entry 0 }]]
    set earliest [tcl::mathfunc::min {*}[lmap entry $block_arrivals { lindex $entry 1 }]]
    set latest [tcl::mathfunc::max {*}[lmap entry $block_arrivals { lindex $entry 2 }]]
    set first [expr {min($earliest, [lindex $arrivals 0])}]
    set last [expr {max($latest, [lindex $arrivals end])}]
    puts $report [format "%-24s %d" "block clock pins" [llength $pins]]
    puts $report [format "%-24s %.3f" "block pin latency ns" [lindex $pins end]]
    puts $report [format "%-24s %.3f" "block latency min ns" $earliest]
    puts $report [format "%-24s %.3f" "block latency max ns" $latest]
    puts $report [format "%-24s %.3f" "both levels max ns" $last]
    puts $report [format "%-24s %.3f" "both levels spread ns" [expr {$last - $first}]]
  }
  dict for {clock entries} $by_clock {
    if {$clock eq $main} { continue }
    set times [lsort -real [lmap entry $entries { lindex $entry 1 }]]
    puts $report [format "%-24s %d" "$clock pins" [llength $times]]
    puts $report [format "%-24s %.3f" "$clock latency min ns" [lindex $times 0]]
    puts $report [format "%-24s %.3f" "$clock latency max ns" [lindex $times end]]
  }
  close $report
  report_clock_skew -digits 3 > $::out/clock_skew.txt
}

# ROUTE REPORT
# Overflow from the final table of the global route, markers from the detailed router's
# report and antenna violations from check_antennas. The table counts tracks over the
# adjusted capacity of each layer, which the router may still use; overflow is what
# lies beyond the tracks themselves. A table or report that cannot be read stops the
# stage.
proc report_route_summary {file route_log antennas} {
  set report [open $file a]
  if {$route_log ne ""} {
    if {![regexp -line {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $route_log -> horizontal vertical adjusted]} {
      utl::error FLW 601 "The global route printed no table of overflow."
    }
    set overflow $adjusted
    if {$adjusted == 0 || [regexp {exceed the adjusted capacity by \d+ tracks; all have free tracks} $route_log]} {
      set overflow 0
    }
    puts $report [format "%-24s %d" "route overflow" $overflow]
    puts $report [format "%-24s %d" "route over adjusted" $adjusted]
  }
  if {[file exists $::out/drc.rpt]} {
    set channel [open $::out/drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    puts $report [format "%-24s %d" "router violations" $markers]
  }
  puts $report [format "%-24s %d" "antenna violations" $antennas]
  close $report
}

# BLOCK CLOCK LATENCY
# A block's timing view gives the latency of its own tree from its clock pin to its
# registers as min_ and max_clock_tree_path tables over the slew at the pin. The rising
# edge's value, interpolated at that slew, is returned as {min max}.
proc block_clock_latency {lib_file slew} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set latency {}
  foreach kind {min max} {
    set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}
    if {![regexp [string map [list KIND $kind] $pattern] $text -> template values]} {
      utl::error FLW 131 "$lib_file gives no ${kind}_clock_tree_path."
    }
    set pattern {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}
    if {![regexp [string map [list TEMPLATE $template] $pattern] $text -> index]} {
      utl::error FLW 132 "$lib_file has no index for $template."
    }
    set index [split [string map {" " ""} $index] ,]
    set values [split [string map {" " ""} $values] ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set low [lindex $index [expr {$i - 1}]]
      set high [lindex $index $i]
      if {$slew <= $high} {
        set share [expr {($slew - $low) / ($high - $low)}]
        set value [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
        break
      }
    }
    lappend latency $value
  }
  return $latency
}

# EXTRACTED WIRES
# Estimates foretold long nets' slews short by up to half, so the ECO reads the routed metal.
# The kit's rules hold one nominal model. The slow corner's max RC and the fast corner's
# min RC are that extraction with every capacitance 12% up and down, by the file's unit.
# Each repair corner reads its own scaled copy: timed at the nominal one, a 6 mm seed
# broadcast met setup by 0.26 ns and missed by 0.32 ns at sign-off.
proc read_extraction {} {
  extract_parasitics -ext_model_file $::env(KIT_EXTRACTION)
  write_spef $::out/extracted.spef
  file copy -force $::out/extracted.spef $::out/${::design}_typ.spef
  set channel [open $::out/extracted.spef]
  set nominal [read $channel]
  close $channel
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled]} {
      utl::error FLW 603 "The parasitics give no capacitance unit of 1 PF."
    }
    set channel [open $::out/${::design}_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner $::out/${::design}_$corner.spef
  }
}

# CELL PLACES
# Name, place, master and orientation of every instance, to find what an ECO changed.
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return $places
}

# ROUTER VIOLATIONS
proc route_violations {} {
  detailed_route -output_drc $::out/drc.rpt -verbose 1
  if {![file exists $::out/drc.rpt]} {
    utl::error FLW 605 "The router wrote no report of its violations."
  }
  set channel [open $::out/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $markers
}

# The nets that the router's report marks lose their wires, to be routed again.
proc unroute_marked_nets {} {
  set channel [open $::out/drc.rpt]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
  close $channel
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  return [llength $names]
}

# ROUTE CLOSING
# Nets routed afresh, long ones above all, can break antenna rules again, so they get diodes
# and are routed again, as can a violation that the router left. The partition left 22
# antenna nets and one TopMetal1 spacing after its first setup repair here. Returns the
# antenna nets left, which must be none.
proc close_routing {} {
  set markers [route_violations]
  set antennas [check_antennas -report_file $::out/antennas.txt]
  for {set round 1} {($antennas > 0 || $markers > 0) && $round <= 3} {incr round} {
    puts "ROUTE round $round: $antennas antenna nets, $markers router violations"
    if {$antennas > 0} {
      repair_antennas sg13g2_antennanp -ratio_margin 10
    }
    if {$markers > 0} {
      global_route -start_incremental
      puts "ROUTE round $round: [unroute_marked_nets] nets with violations routed again"
      global_route -end_incremental
    }
    set markers [route_violations]
    set antennas [check_antennas -report_file $::out/antennas.txt]
  }
  if {$antennas > 0 || $markers > 0} {
    utl::error FLW 606 "The ECO left $antennas antenna nets and $markers router violations."
  }
  return $antennas
}

# NET NAMES
# A net that bears a port's name without reaching that port reads as a second driver of the
# port once the layout is written as a netlist again: the top's port buffers moved scan_out
# to new nets and left the old names on the partitions' chain outputs.
proc rename_port_nets {} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
      set name [string map {[ _ ] _} [$bterm getName]]_inside
      puts "NET NAMES [$net getName] renamed $name"
      $net rename $name
    }
  }
}
