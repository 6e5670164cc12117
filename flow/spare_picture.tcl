source [file join [file dirname [info script]] lib.tcl]

# SPARE CELLS PICTURE
# The routed level with its macros and spare cells alone, each spare marked by an obstruction
# a few pixels wider than itself so that the clusters show at this scale. The other cells,
# the wires and the marks exist in this session only.
read_lefs
read_def $build/$design/patch/$design.def
set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set resolution [expr {$width / 1200.0}]
set margin [ord::microns_to_dbu [expr {5.0 * $resolution}]]
set layer [[ord::get_db_tech] findLayer TopMetal2]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  if {![string match spare_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $out/${design}_spares.png
