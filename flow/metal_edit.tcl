source [file join [file dirname [info script]] lib.tcl]

# DESIGN
# Release 1.2's routed layout, read from its DEF. The change is made on its spare cells by
# connections alone: no cell is added, removed, moved or resized, and fill stays.
read_lefs
read_def $::env(METAL_BASE_DEF)
uplevel #0 [list source $::flow_dir/$::design/setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set before [cell_places]

# NET CHANGES
# Every net that gains or loses a pin is routed again, and only those.
set touched {}
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}

# A net that loses a pin loses its wires too, since they would end at a pin of another net; a
# net that only gains pins goes to the router with its wires, which the router may reroute.
set losing {}
proc connect_pin {iterm net} {
  set old [$iterm getNet]
  touch $old
  if {$old ne "NULL"} {
    $iterm disconnect
    if {[$old getSigType] ni {POWER GROUND}} { dict set ::losing [$old getName] 1 }
  }
  $iterm connect $net
  touch $net
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 821 "The layout has no net $name." }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 822 "The layout has no cell $name." }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { utl::error FLW 823 "[$inst getName] has no pin $pin." }
  return $iterm
}

# SPARE CELLS
# A spare is free while each of its inputs is on a tie net of its cluster and its output on
# none. A role names what the spare becomes; its output net takes the role's name.
set roles {}
set spare_tie {^spare_\d+_tie_\d+_net$}
proc spare {role name} {
  if {[dict exists $::roles $role]} { utl::error FLW 824 "Role $role is taken twice." }
  if {![regexp {^spare_\d+_\d+$} $name]} { utl::error FLW 825 "$name is not a spare cell." }
  set inst [find_inst $name]
  dict for {other used} $::roles {
    if {$used eq $inst} { utl::error FLW 826 "$name serves both $other and $role." }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![regexp $::spare_tie [$net getName]])} {
      utl::error FLW 827 "$name is in use: its pin [[$iterm getMTerm] getName] is not tied."
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      utl::error FLW 828 "$name is in use: its output drives [$net getName]."
    }
  }
  dict set ::roles $role $inst
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$::block findNet $role]
  if {$net ne "NULL"} { utl::error FLW 829 "The layout has a net $role already." }
  connect_pin $output [odb::dbNet_create $::block $role]
}

# A source is a net of the layout, or =ROLE for a role's output.
proc source_net {source} {
  if {[string index $source 0] eq "="} {
    set role [string range $source 1 end]
    if {![dict exists $::roles $role]} { utl::error FLW 830 "No role $role." }
    return [find_net $role]
  }
  return [find_net $source]
}

proc role_inst {role} {
  if {![dict exists $::roles $role]} { utl::error FLW 830 "No role $role." }
  return [dict get $::roles $role]
}

# Joins an input of a role to a source.
proc join_pin {role pin source} {
  connect_pin [find_iterm [role_inst $role] $pin] [source_net $source]
}

# Moves an input of a cell of the layout to a source.
proc move_pin {inst pin source} {
  set iterm [find_iterm [find_inst $inst] $pin]
  if {![$iterm isInputSignal]} { utl::error FLW 831 "$inst/$pin is not an input." }
  connect_pin $iterm [source_net $source]
}

# BRANCHES OF BUFFER TREES
# A new flop takes its clock, reset and scan enable from the tree that serves a named register
# of its group: the net of that tree whose driver is nearest to it, that already drives such
# pins and has room for one more under Liberty's fanout limit of 8. (Measured from the nearest
# pin instead, the branches changed and the router found no room for them among the held wires.)
set max_loads 8
set tree_cells {^sg13g2_(buf|inv)_\d+$}
# Scan data also runs through the delay cells of hold repair.
set chain_cells {^sg13g2_(buf_\d+|dlygate\w+)$}
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_diode} { incr loads }
  }
  return $loads
}

proc tree_root {net} {
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || ![regexp $::tree_cells [[[$driver getInst] getMaster] getName]]} { return $net }
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input eq "NULL"} { return $net }
    set net $input
  }
}

proc tree_nets {root} {
  set nets [list $root]
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp $::tree_cells [[$inst getMaster] getName]]} {
        set output NULL
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} { set output [$pin getNet] }
        }
        if {$output ne "NULL"} {
          lappend nets $output
          lappend pending $output
        }
      }
    }
  }
  return $nets
}

# Branches whose wires stay on the change's layers come first, so that no wire above them has
# to be routed again.
set top_layer [[ord::get_db_tech] findLayer [lindex [split $::env(METAL_LAYERS) -] 1]]
if {$top_layer eq "NULL"} { utl::error FLW 836 "No layer $::env(METAL_LAYERS) for the change." }
proc wire_above_top {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > [$::top_layer getRoutingLevel]} { return 1 }
  }
  return 0
}

proc branch {role pin register register_pin} {
  set target [find_iterm [role_inst $role] $pin]
  set reference [[find_iterm [find_inst $register] $register_pin] getNet]
  lassign [[role_inst $role] getLocation] x y
  set best NULL
  set best_distance -1
  foreach net [tree_nets [tree_root $reference]] {
    set serves 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $register_pin} { set serves 1 }
      if {[$iterm isOutputSignal]} { lassign [$iterm getAvgXY] found driver_x driver_y }
    }
    if {!$serves || [net_loads $net] >= $::max_loads || ![info exists driver_x]} { continue }
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {[wire_above_top $net]} { set distance [expr {$distance + [ord::microns_to_dbu 100000]}] }
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
    unset driver_x
  }
  if {$best eq "NULL"} { utl::error FLW 832 "No net of the tree of $register/$register_pin has room for $role/$pin." }
  connect_pin $target $best
  puts [format "BRANCH %-26s %-8s %-34s %6.1f um from its driver%s" $role $pin [$best getName] \
    [ord::dbu_to_microns [expr {$best_distance % [ord::microns_to_dbu 100000]}]] \
    [expr {[wire_above_top $best] ? ", with wires above $::env(METAL_LAYERS)" : ""}]]
}

# SCAN CHAINS
# A new flop joins the chain just ahead of a register of its group, through a spare mux whose
# select is the scan enable: shift takes the chain's data, capture the function.
proc chain {mux_role flop_role register} {
  dict set ::chain_flops [[role_inst $mux_role] getName] [role_inst $flop_role]
  set next [find_iterm [find_inst $register] SCD]
  set previous [$next getNet]
  connect_pin [find_iterm [role_inst $mux_role] A1] $previous
  branch $mux_role S $register SCE
  connect_pin $next [find_net $flop_role]
  set port [chain_port [find_inst $register]]
  dict incr ::chain_added $port
  puts "CHAIN [$previous getName] -> $flop_role -> $register, on the chain to $port"
}

# The chain a register is on: its scan data is followed forward, through buffers and lockup
# latches, from flop to flop until it reaches a port.
set chain_added {}
proc chain_port {inst} {
  set seen {}
  while 1 {
    if {[dict exists $seen [$inst getName]]} { utl::error FLW 837 "The chain through [$inst getName] loops." }
    dict set seen [$inst getName] 1
    set pending [list [[$inst findITerm Q] getNet]]
    set next NULL
    while {[llength $pending] && $next eq "NULL"} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} { return [$bterm getName] }
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} { set next $load; break }
        if {$pin eq "D" && [regexp {^sg13g2_dll} [[$load getMaster] getName]]} { set next $load; break }
        if {$pin eq "A1" && [dict exists $::chain_flops [$load getName]]} {
          set next [dict get $::chain_flops [$load getName]]
          break
        }
        if {[$iterm isInputSignal] && [regexp $::chain_cells [[$load getMaster] getName]]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
          }
        }
      }
    }
    if {$next eq "NULL"} { utl::error FLW 838 "The chain stops after [$inst getName]." }
    set inst $next
  }
}
set chain_flops {}

# CHANGE
source $::env(METAL_CHANGE)

# CHECKS
# Every input of every role is joined to a net of the change or left on its tie on purpose.
set tied_on_purpose [expr {[info exists tied_inputs] ? $tied_inputs : {}}]
dict for {role inst} $roles {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    set pin [[$iterm getMTerm] getName]
    if {[regexp $spare_tie [[$iterm getNet] getName]] && "$role/$pin" ni $tied_on_purpose} {
      utl::error FLW 833 "$role/$pin ([$inst getName]) is still tied."
    }
  }
}
set after [cell_places]
if {$after ne $before} { utl::error FLW 834 "A cell was added, removed, moved or resized." }

# ROUTES
# The nets that lost a pin lose their wires; every other wire stays as it is.
set rerouted 0
set unrouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  if {[dict exists $losing $name] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
  incr rerouted
}
set channel [open $out/touched_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

set channel [open $out/roles.txt w]
dict for {role inst} $roles {
  lassign [$inst getLocation] x y
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
  }
  puts $channel [format "%-26s %-18s %-16s %8.2f %8.2f  %s" $role [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [join $pins " "]]
}
close $channel
utl::info FLW 835 "Metal change: [dict size $roles] spare cells take the change, $rerouted nets are routed again, $unrouted of them from no wire."
# CHAIN REPORT
# Release 1.1's stitching report, which 1.2 kept, with the new flops counted on their chains.
set channel [open $::env(METAL_CHAINS)]
set lines [split [string trim [read $channel]] \n]
close $channel
set report [open $out/scan_chains.txt w]
puts $report [lindex $lines 0]
foreach line [lrange $lines 1 end] {
  if {[regexp {^(\d+\s+\S+\s+(scan_out\[\d+\])\s+)(\d+)(.*)$} $line -> head port flops tail] && [dict exists $chain_added $port]} {
    set line [format "%s%*d%s" $head [string length $flops] [expr {$flops + [dict get $chain_added $port]}] $tail]
  }
  puts $report $line
}
close $report
write_def $out/edited.def
