source [file join [file dirname [info script]] lib.tcl]

# DESIGN
# One corner a run: with several loaded, every view would take the slow corner's
# clock-to-output and hide hold misses at the top.
set corner $::env(FLOW_CORNER)
read_libraries $corner
read_db $build/$design/patch/$design.odb
kit_settings

# CONSTRAINTS
# The views' own constraints hold the clock alone, propagated through the built tree,
# with no driving cell, whose slow-corner delay would enter every arc of every corner.
set ::clock_tree_built 1
read_constraints
uplevel #0 [list source $flow_dir/$design/setup.tcl]
# The ECO's parasitics of this corner, scaled as sign-off and the flat timing read them
read_spef $build/$design/patch/${design}_$corner.spef

# TIMING VIEW
write_timing_model -library_name ${design}_$::env(FLOW_CORNER_NAME) $out/${design}_$::env(FLOW_CORNER_NAME).lib

# ABSTRACT
# Every layer that the block uses is closed over its whole area, so the top routes only
# in the channels. The writer closes TopMetal1 over the supply pins too, where the top's
# grid must drop its vias, so that layer's obstruction is written again around them.
if {$corner ne "slow"} { exit }
set lef_file $out/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set spacing [ord::dbu_to_microns [[[ord::get_db_tech] findLayer TopMetal1] getSpacing]]
set stripes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} { continue }
      lappend stripes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}
set obstructions {}
set west 0.0
foreach stripe [lsort -real -index 0 $stripes] {
  lassign $stripe x0 y0 x1 y1
  lappend obstructions [list $west 0.0 [expr {$x0 - $spacing}] $height]
  lappend obstructions [list [expr {$x0 - $spacing}] 0.0 [expr {$x1 + $spacing}] [expr {$y0 - $spacing}]]
  lappend obstructions [list [expr {$x0 - $spacing}] [expr {$y1 + $spacing}] [expr {$x1 + $spacing}] $height]
  set west [expr {$x1 + $spacing}]
}
lappend obstructions [list $west 0.0 $width $height]

set closed [format "    LAYER TopMetal1 ;\n     RECT  0 0 %s %s ;\n" [format %g $width] [format %g $height]]
set opened "    LAYER TopMetal1 ;\n"
foreach box $obstructions {
  lassign $box x0 y0 x1 y1
  if {$x1 > $x0 && $y1 > $y0} {
    append opened [format "     RECT  %.3f %.3f %.3f %.3f ;\n" $x0 $y0 $x1 $y1]
  }
}
set channel [open $lef_file]
set text [read $channel]
close $channel
if {[string first $closed $text] < 0} {
  utl::error FLW 401 "The abstract has no whole-area TopMetal1 obstruction to open."
}
set channel [open $lef_file w]
puts -nonewline $channel [string map [list $closed $opened] $text]
close $channel
