# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 carries the supply alone, in pairs of wide straps across the whole die from
# an edge pair at the south to an edge pair at the north, where the taps are. The offset
# counts to the middle of the first strap.
set block [ord::get_db_block]
set core [$block getCoreArea]
set tm2_width 20.0
set tm2_spacing 10.0
set tm2_edge 5.0
set tm2_pitches 16
set tm2_span [expr {[ord::dbu_to_microns [$core dy]] - 2 * $tm2_edge - 2 * $tm2_width - $tm2_spacing}]
set tm2_pitch [expr {floor(100 * $tm2_span / $tm2_pitches) / 100}]

# TopMetal1 pairs feed the spine's rails. Their pitch divides the step from one channel
# to the next by 24, and one pair stands in the middle of each channel between the
# partitions, so the spine and the straps over the partitions form one mesh.
set tm1_width 5.0
set tm1_spacing 4.0
set channel_centres {}
foreach west {u_stripe0 u_stripe1 u_stripe2} east {u_stripe1 u_stripe2 u_stripe3} {
  set from [ord::dbu_to_microns [[[$block findInst $west] getBBox] xMax]]
  set to [ord::dbu_to_microns [[[$block findInst $east] getBBox] xMin]]
  lappend channel_centres [expr {($from + $to) / 2}]
}
set tm1_pitch [expr {([lindex $channel_centres 1] - [lindex $channel_centres 0]) / 24}]
set tm1_first [expr {[lindex $channel_centres 0] - $tm1_width - $tm1_spacing / 2 - [ord::dbu_to_microns [$core xMin]]}]
set tm1_offset [expr {$tm1_first - $tm1_pitch * floor($tm1_first / $tm1_pitch)}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing \
  -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing \
  -pitch $tm2_pitch -offset [expr {$tm2_edge + $tm2_width / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# A partition's supply pins are its TopMetal1 stripes; the straps above join them.
define_pdn_grid -name partition -macro -cells wse_stripe
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# MARKER BANKS
define_pdn_grid -name marker_bank -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist
add_pdn_stripe -grid marker_bank -layer Metal5 -width 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid marker_bank -layers {Metal4 Metal5}
add_pdn_connect -grid marker_bank -layers {Metal5 TopMetal1}

pdngen

# TAPS
# The top's supply pins are ten TopMetal2 taps on the straps nearest the north and south
# edges, spread evenly along the die, five a rail. Each rail alternates between the
# edges: VDD north, south, north, south, north, and VSS the other way round.
set tap_length 20.0
set layer [[ord::get_db_tech] findLayer TopMetal2]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
foreach {supply type first_edge} {VDD POWER north VSS GROUND south} {
  set net [$block findNet $supply]
  set south {}
  set north {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $layer} { continue }
      if {$south eq "" || [$wire yMin] < [$south yMin]} { set south $wire }
      if {$north eq "" || [$wire yMax] > [$north yMax]} { set north $wire }
    }
  }
  set bterm [odb::dbBTerm_create $net $supply]
  $bterm setIoType INOUT
  $bterm setSigType $type
  set edge $first_edge
  foreach tap {0 1 2 3 4} {
    set slot [expr {2 * $tap + ($supply eq "VDD" ? 0 : 1)}]
    # The centre is snapped to 10 nm, since the kit's rules keep every shape on a 5 nm grid.
    set centre [ord::microns_to_dbu [expr {$die_width * ($slot + 0.5) / 10}]]
    set centre [expr {10 * round($centre / 10.0)}]
    set half [ord::microns_to_dbu [expr {$tap_length / 2}]]
    set strap [expr {$edge eq "north" ? $north : $south}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$centre - $half}] [$strap yMin] [expr {$centre + $half}] [$strap yMax]
    $bpin setPlacementStatus FIRM
    set edge [expr {$edge eq "north" ? "south" : "north"}]
  }
}
