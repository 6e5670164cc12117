source [file join [file dirname [info script]] lib.tcl]

# DESIGN
read_libraries slow
read_db $build/$design/synth/$design.odb
kit_settings
read_constraints

# DIE, MACROS, PINS
# The block's settings name routing layers, which need the tracks of the floorplan.
source $flow_dir/$design/floorplan.tcl
source $flow_dir/$design/setup.tcl
check_constraints

# SCAN FLOPS
source $flow_dir/scan.tcl

# POWER GRID
# The kit has no tap or end cap cells, so the rows only need cutting around the macros.
source $flow_dir/$design/grid.tcl

# MACRO CHECK
# Every macro is fixed inside the core, on the manufacturing grid, in an allowed
# orientation, and clear of every other macro's box and halo.
set block [ord::get_db_block]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni $macro_orientations} {
    lappend faults "$name stands in [$inst getOrient]"
  }
}
set halo [ord::microns_to_dbu $macro_halo]
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} { continue }
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] + $halo && [$b xMin] < [$a xMax] + $halo
        && [$a yMin] < [$b yMax] + $halo && [$b yMin] < [$a yMax] + $halo} {
      lappend faults "[$first getName] and [$second getName] overlap with their halos"
    }
  }
}
if {[llength $faults]} {
  utl::error FLW 201 "Illegal macro placement:\n[join $faults \n]"
}

# SUPPLY CHECK
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  utl::error FLW 202 "[llength $open_pins] supply pins on no net, such as [lrange $open_pins 0 9]"
}
foreach supply {VDD VSS} {
  check_power_grid -net $supply -floorplanning {*}$power_grid_check
}

# RESULTS
save_stage
report_area_summary $out/summary.txt
