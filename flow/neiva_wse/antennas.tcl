# DIODES AT THE PARTITIONS
# The partition's abstract tells the router too little of the wire inside it, so a net
# across its edge can break the antenna rule in the merged layout while the router's own
# check passes. Each partition input gets a diode beside its pin, and each gate that a
# partition output drives gets one beside it.
set db [ord::get_db]
set block [ord::get_db_block]
set diode_master [$db findMaster $antenna_diode]
set partition_master [$db findMaster wse_stripe]

proc add_diode {net x y name} {
  set diode [odb::dbInst_create $::block $::diode_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {$x - [$::diode_master getWidth] / 2}] $y
  $diode setPlacementStatus PLACED
}

set diodes 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $partition_master} { continue }
  set below [expr {[[$inst getBBox] yMin] - [ord::microns_to_dbu $diode_below_pin]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    set pin [string map {[ _ ] _} [[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $below "diode_[$inst getName]_$pin"
      incr diodes
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal] || [[$sink getInst] getMaster] eq $partition_master} { continue }
        set box [[$sink getInst] getBBox]
        add_diode $net [expr {[$box xMax] + [$diode_master getWidth]}] [$box yMin] \
          "diode_[[$sink getInst] getName]_[[$sink getMTerm] getName]"
        incr diodes
      }
    }
  }
}
detailed_placement
global_connect
utl::info FLW 701 "Antenna diodes: $diodes beside the partitions' inputs and the gates that they drive."
