# BUFFER TREES
# The core reset and scan_en each reach thousands of pins along the whole spine. Repair
# buffers such a net in strings of small buffers at the fanout limit, and the last pins of
# a string came 6 ns after the port. Each such net is taken back to its driver here and
# gets a tree by location instead: the pins are cut into clusters of at most 8 by
# halving the longer side of their box, each cluster gets a buffer at its centre, and the
# buffers are clustered the same way, level by level, until 8 or fewer are left for the
# driver. Repair buffers the long upper wires. The tree's own buffers are kept from it,
# because setup repair, with slack in hand on these paths, resized them down and strung
# them into chains again.

set db [ord::get_db]
set block [ord::get_db_block]
set tree_fanout 8
set tree_masters {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Pins behind a net through buffers, with the buffers and their nets.
proc tree_behind {net} {
  set leaves {}
  set buffers {}
  set nets {}
  set open [list $net]
  while {[llength $open]} {
    set next {}
    foreach current $open {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          set output [[$inst findITerm X] getNet]
          lappend buffers $inst
          if {$output ne "NULL"} {
            lappend nets $output
            lappend next $output
          }
        } else {
          lappend leaves $iterm
        }
      }
    }
    set open $next
  }
  return [list $leaves $buffers $nets]
}

proc centre_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Items {x y pin} cut into groups of at most size, halving the longer side each time.
proc clusters {items size} {
  set count [llength $items]
  if {$count <= $size} { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  return [concat [clusters [lrange $sorted 0 [expr {$first - 1}]] $size] \
    [clusters [lrange $sorted $first end] $size]]
}

# ROOT NETS
set roots {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} { continue }
  set driver [net_driver $net]
  if {$driver ne "" && [is_buffer $driver]} { continue }
  if {$driver eq "" && ![llength [$net getBTerms]]} { continue }
  lassign [tree_behind $net] leaves buffers nets
  set tree_pins 0
  foreach iterm $leaves {
    if {[[$iterm getMTerm] getName] in $buffer_tree_pins} { incr tree_pins }
  }
  if {$tree_pins <= $buffer_tree_fanout} { continue }
  set ported 0
  foreach inner $nets {
    if {[llength [$inner getBTerms]]} { set ported 1 }
  }
  if {$ported} {
    utl::warn FLW 331 "[$net getName] reaches a port through its buffers, and keeps them."
    continue
  }
  lappend roots [list $net $leaves $buffers $nets]
}

# TREES
set tree 0
foreach root $roots {
  lassign $root net leaves buffers nets
  foreach iterm $leaves { $iterm disconnect }
  foreach inst $buffers { odb::dbInst_destroy $inst }
  foreach inner $nets { odb::dbNet_destroy $inner }

  set items {}
  foreach iterm $leaves {
    lappend items [list {*}[centre_of $iterm] $iterm]
  }
  set level 0
  set added 0
  set kept {}
  while {[llength $items] > $tree_fanout} {
    set master [$db findMaster [lindex $tree_masters [expr {min($level, [llength $tree_masters] - 1)}]]]
    set next {}
    set index 0
    foreach group [clusters $items $tree_fanout] {
      set x 0
      set y 0
      foreach item $group {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set name "tree${tree}_${level}_$index"
      set buffer [odb::dbInst_create $block $master "${name}_buf"]
      set output [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm X] connect $output
      foreach item $group { [lindex $item 2] connect $output }
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      lappend kept [$buffer getName]
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
      incr added
    }
    set items $next
    incr level
  }
  foreach item $items { [lindex $item 2] connect $net }
  foreach name $kept { set_dont_touch $name }
  utl::info FLW 332 "Buffer tree $tree on [$net getName]: [llength $leaves] pins, [llength $buffers] buffers taken out,\
    $added put in over $level levels."
  incr tree
}
