source [file join [file dirname [info script]] lib.tcl]

# PICTURE
# Drawn from the stage's DEF without the supply nets, about 1,600 pixels across but at
# 1.5 um a pixel at most, below which the cells are no longer drawn.
read_lefs
read_def $out/$design.def
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {min($width / 1600.0, 1.5)}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/$design.png
