# FAULT COPIES
# Writes a copy of a placed DEF with one fault, or with test-only scan chains, so that
# the floorplan check is seen to catch each fault.
set fault $::env(FAULT)
foreach lef [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEF) $::env(KIT_MACRO_LEFS) $::env(FAULT_LEFS)] {
  read_lef $lef
}
read_def $::env(FAULT_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc find {what name} {
  set object [$::block find$what $name]
  if {$object eq "NULL"} { error "no $what $name" }
  return $object
}

proc um {value} { return [ord::microns_to_dbu $value] }

# TEST CHAINS
# Scan flops in name order, split into chains of the given shares, each chain entering
# the partitions from west to east after its own flops. Only for testing the check.
proc by_name {a b} { string compare [$a getName] [$b getName] }

proc stitch {shares} {
  set flops {}
  set partitions {}
  foreach inst [lsort -command by_name [$::block getInsts]] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} { lappend flops $inst }
    if {[$master isBlock] && [$master findMTerm scan_in\[0\]] ne "NULL"} { lappend partitions $inst }
  }
  set total [tcl::mathop::+ {*}$shares]
  set first 0
  set sum 0
  set chain 0
  foreach share $shares {
    incr sum $share
    set last [expr {[llength $flops] * $sum / $total}]
    set net [[find BTerm scan_in\[$chain\]] getNet]
    foreach flop [lrange $flops $first [expr {$last - 1}]] {
      set data [$flop findITerm SCD]
      $data disconnect
      $data connect $net
      set net [[$flop findITerm Q] getNet]
    }
    foreach partition $partitions {
      set data [$partition findITerm scan_in\[$chain\]]
      $data disconnect
      $data connect $net
      set net [[$partition findITerm scan_out\[$chain\]] getNet]
    }
    set port [find BTerm scan_out\[$chain\]]
    $port disconnect
    $port connect $net
    set first $last
    incr chain
  }
}

switch $fault {
  rotated_sram {
    set sram [find Inst u_mem_height1.u_macro]
    set box [$sram getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $sram setPlacementStatus PLACED
    $sram setOrient R180
    $sram setLocation $x $y
    $sram setPlacementStatus FIRM
  }
  pin_north {
    set bpin [lindex [[find BTerm stripe_id\[0\]] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set x [$box xMin]
    set width [$box getDX]
    set north [[$block getDieArea] yMax]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x [expr {$north - $width}] [expr {$x + $width}] $north
  }
  cell_in_halo {
    set box [[find Inst u_mem_height0.u_macro] getBBox]
    set cell [lindex [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [continue] : $inst} }] 0]
    $cell setPlacementStatus PLACED
    $cell setLocation [expr {[$box xMin] - [um 5.76]}] [expr {[$box yMin] + [um 37.8]}]
  }
  wide_channel {
    set stripe [find Inst u_stripe1]
    $stripe setPlacementStatus PLACED
    $stripe setLocation [expr {[[$stripe getBBox] xMin] - [um 4.8]}] [[$stripe getBBox] yMin]
    $stripe setPlacementStatus FIRM
  }
  signal_on_top_metal {
    set wire [odb::dbWire_create [find Net clk]]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer TopMetal2] ROUTED
    $encoder addPoint [um 100.0] [um 100.0]
    $encoder addPoint [um 100.0] [um 140.0]
    $encoder end
  }
  stitched {
    stitch {100 100 100 100 100 100 100 100}
  }
  unbalanced {
    stitch {120 100 100 100 100 100 100 100}
  }
  mux_select_tied {
    # The first mux that joins a flop without scan pins to its chain loses its scan enable
    set mux ""
    foreach inst [lsort -command by_name [$block getInsts]] {
      if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} { continue }
      set output [[$inst findITerm X] getNet]
      set select [[$inst findITerm S] getNet]
      if {$output eq "NULL" || $select eq "NULL"} { continue }
      set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} { continue }
      if {[[[lindex $loads 0] getInst] findITerm SCD] ne "NULL"} { continue }
      set enables [lmap iterm [$select getITerms] {
        expr {[[$iterm getMTerm] getName] eq "SCE" ? $iterm : [continue]}
      }]
      if {[llength $enables]} { set mux $inst; break }
    }
    if {$mux eq ""} { error "no mux joins a flop to a chain" }
    set select [$mux findITerm S]
    $select disconnect
    $select connect [odb::dbNet_create $block fault_select_undriven]
    puts "select of [$mux getName] cut from its scan enable"
  }
  default {
    error "unknown fault $fault"
  }
}
write_def $::env(FAULT_OUT)
