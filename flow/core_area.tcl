source [file join [file dirname [info script]] lib.tcl]

# CORE AREA
# A DEF holds no core area, and a database read from one takes the rows' extent, which at the
# top is the spine alone. The start's database gives the floorplan's core, kept beside the
# stage's results for the session that writes its database.
read_db $::env(METAL_BASE_ODB)
set core [[ord::get_db_block] getCoreArea]
set channel [open $out/core_area.txt w]
puts $channel [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
close $channel
