source [file join [file dirname [info script]] .. lib.tcl]

# SMALL PICTURE
# The routed partition at 800 pixels across, without the supply nets.
read_lefs
read_def $build/$design/patch/$design.def
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 800.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/${design}_small.png
