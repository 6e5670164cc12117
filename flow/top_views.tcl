source [file join [file dirname [info script]] lib.tcl]

# DESIGN
# One corner a run: with several loaded, every view would take the slow corner's
# clock-to-output and hide hold misses in the chip.
set corner $::env(FLOW_CORNER)
read_libraries $corner
read_db $::env(VIEWS_DB)
kit_settings

# A block or SRAM without a timing view drops its arcs out of the model without an error,
# so each one used must have a view of this corner.
set block [ord::get_db_block]
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  if {[[[ord::get_db] findMaster $master] isBlock] && [get_lib_cells -quiet $master] eq ""} {
    utl::error FLW 411 "$master has no timing view at the $corner corner."
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_constraints
uplevel #0 [list source $flow_dir/$design/setup.tcl]
read_spef $::env(VIEWS_SPEF_DIR)/${design}_$corner.spef

# TIMING VIEW
set corner_name $::env(FLOW_CORNER_NAME)
write_timing_model -library_name ${design}_$corner_name $out/${design}_$corner_name.lib

# ABSTRACT
# Every layer that the top uses is closed over the whole die, because no chip wiring over
# the block has been planned. Each pin is then cut out of its layer's obstruction with that
# layer's spacing around it, so that the chip's wires reach the west pins from the edge and
# its supply lands on the ten TopMetal2 taps without touching an obstruction. The pin's own
# metal inside that clearance (the wire leaving a west pin, the strap on either side of a
# tap) is left uncovered, where no other net may come anyway.
if {$corner ne "slow"} { exit }
set lef_file $out/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file

set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set holes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing]
      dict lappend holes [$layer getName] [list [expr {max([$box xMin] - $spacing, 0)}] \
        [expr {max([$box yMin] - $spacing, 0)}] [expr {min([$box xMax] + $spacing, $width)}] \
        [expr {min([$box yMax] + $spacing, $height)}]]
    }
  }
}

# The die less the holes, as columns between the holes' edges, in database units.
proc obstruction_around {width height holes} {
  set edges [list 0 $width]
  foreach hole $holes {
    lappend edges [lindex $hole 0] [lindex $hole 2]
  }
  set edges [lsort -integer -unique $edges]
  set holes [lsort -integer -index 1 $holes]
  set boxes {}
  foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    set y 0
    foreach hole $holes {
      lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
      if {$hole_x0 > $x0 || $hole_x1 < $x1} { continue }
      if {$hole_y0 > $y} { lappend boxes [list $x0 $y $x1 $hole_y0] }
      set y [expr {max($y, $hole_y1)}]
    }
    if {$y < $height} { lappend boxes [list $x0 $y $x1 $height] }
  }
  return $boxes
}

set channel [open $lef_file]
set text [read $channel]
close $channel
set whole [format "     RECT  0 0 %g %g ;\n" [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
dict for {layer layer_holes} $holes {
  set closed "    LAYER $layer ;\n$whole"
  if {[string first $closed $text] < 0} {
    utl::error FLW 412 "The abstract has no whole-die $layer obstruction to open."
  }
  set opened "    LAYER $layer ;\n"
  foreach box [obstruction_around $width $height $layer_holes] {
    append opened [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $box { ord::dbu_to_microns $value }]]
  }
  set text [string map [list $closed $opened] $text]
}
# The pins are written in the order of the database's ports, which a layout read back from
# its DEF does not keep, so they are put in name order: the same layout then gives the same
# abstract however it was loaded.
set pins [regexp -all -inline -line -indices {^  PIN (\S+)$} $text]
if {![llength $pins]} { utl::error FLW 413 "The abstract has no pins." }
set first [lindex $pins 0 0 0]
set blocks {}
set last $first
foreach {whole name} $pins {
  set pin_name [string range $text {*}$name]
  set end [string first "\n  END $pin_name\n" $text [lindex $whole 1]]
  if {$end < 0} { utl::error FLW 414 "The abstract's pin $pin_name has no end." }
  set end [expr {$end + [string length "\n  END $pin_name\n"] - 1}]
  if {[lindex $whole 0] != $last} { utl::error FLW 415 "The abstract has text between its pins." }
  dict set blocks $pin_name [string range $text [lindex $whole 0] $end]
  set last [expr {$end + 1}]
}
set sorted ""
foreach pin_name [lsort -dictionary [dict keys $blocks]] { append sorted [dict get $blocks $pin_name] }
set text "[string range $text 0 [expr {$first - 1}]]$sorted[string range $text $last end]"
set channel [open $lef_file w]
puts -nonewline $channel $text
close $channel
