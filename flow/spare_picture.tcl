source [file join [file dirname [info script]] lib.tcl]

# SPARE CELLS PICTURE
# The routed level with its macros and spare cells alone, so that the clusters stand out. The
# other cells and the wires are taken out in this session only.
read_lefs
read_def $build/$design/patch/$design.def
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} { continue }
  odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
save_image -resolution [expr {$width / 1200.0}] -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $out/${design}_spares.png
