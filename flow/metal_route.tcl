source [file join [file dirname [info script]] lib.tcl]

# SCRATCH ROUTE
# The edited layout, read from its DEF in a session of its own. Every net that the change did
# not touch becomes special, with its wires as special wires, so that the router can neither
# move nor reroute it and sees it only as metal to keep clear of. The touched nets are then the
# only ones left to route, on the layers that the change may use. Those that only gained pins
# come in with their wires, which the router takes as a start but reroutes as it likes (most
# are routed again whole); those that lost one come in without wires. Their wires are spliced
# into the edited DEF afterwards; nothing else of this session is kept.
read_lefs
read_def $out/edited.def
kit_settings
uplevel #0 [list source $::flow_dir/$::design/setup.tcl]

set block [ord::get_db_block]
set channel [open $out/touched_nets.txt]
set touched {}
foreach name [split [string trim [read $channel]] \n] { dict set touched $name 1 }
close $channel

set held {}
set shapes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} { continue }
  set wire [$net getWire]
  $net setSpecial
  lappend held $net
  if {$wire eq "NULL"} { continue }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
}
utl::info FLW 841 "Held: [llength $held] nets as $shapes special shapes; [dict size $touched] nets to route."

# LAYERS
# The change routes on the layers that the Makefile's METAL_LAYERS names and reaches the
# cells' Metal1 pins through Via1. A touched net with wires above the top one is routed again without them, so its old
# wires there are removed from those masks; the layers above every touched net's wires keep
# release 1.2's masks.
set_routing_layers -signal $::env(METAL_LAYERS)
global_route -verbose
detailed_route -output_drc $out/drc.rpt -verbose 1
set channel [open $out/drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $out/scratch_antennas.txt]
utl::info FLW 842 "Scratch route: $markers router violations, $antennas antenna nets."
if {$markers > 0 || $antennas > 0} {
  utl::error FLW 843 "The change's routes leave $markers router violations and $antennas antenna nets."
}
# Only the touched nets' wires leave this session.
foreach net $held { $net destroySWires }
write_def $out/scratch.def
