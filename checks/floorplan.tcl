# TARGETS
set partition_name wse_stripe
set top_name neiva_wse
set utilization_plan 54.0                    ;# specification, Floorplan
# Judged after placement, before the clock tree and repair add their cells, so the
# window is wide around the plan.
set utilization_window {48.0 58.0}
set aspect_plan 3.5                          ;# specification, Floorplan
set aspect_window {3.2 3.8}
set channel_limit 40.0                       ;# specification, Budgets
set partition_count 4                        ;# specification, Floorplan
set marker_stripe 3                          ;# both marker banks, clear of the spine's middle
set sram_orientation R0                      ;# specification, Floorplan
set signal_top_layer TopMetal1               ;# specification, Floorplan
set supply_layer TopMetal2                   ;# specification, Power grid
set supply_taps 5                            ;# specification, Power grid
set scan_chains 8                            ;# specification, Test
set scan_balance 0.10                        ;# specification, Test

# MEMORIES AND CELLS
set partition_memory RM_IHPSG13_1P_512x64_c2_bm_bist
set marker_memory RM_IHPSG13_1P_256x32_c2_bm_bist
set pointer_pattern u_mem_pointer*
set height_pattern u_mem_height*
set scan_data_pin SCD
set scan_enable_pin SCE
set scan_outputs {Q Q_N}
# Buffers, inverters, delay cells and lockup latches pass a chain on from A or D.
set scan_pass_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_dlh* sg13g2_dll*}
set scan_pass_inputs {A D}
# Flops added on spare cells by a metal-only change reach their chain through a spare mux.
set scan_mux_cells {sg13g2_mux2_*}
set scan_mux_input A1
set scan_mux_select S

# A supply tap counts as on an edge when it lies on the pair of straps nearest it.
set tap_edge_band 60.0

# RESULTS
set counts {PASS 0 FAIL 0 SKIP 0}

proc check {name body} {
  if {[catch {uplevel 1 $body} result]} {
    set result [list FAIL - "cannot check: [lindex [split $result \n] 0]"]
  }
  lassign $result status figure reason
  if {$status eq "PASS"} { set reason "" }
  puts [string trimright "$status $::level.$name $figure $reason"]
  dict incr ::counts $status
}

proc verdict {ok figure {reason ""}} {
  return [list [expr {$ok ? "PASS" : "FAIL"}] $figure $reason]
}

proc give_up {name reason} {
  puts "FAIL $name - $reason"
  exit 1
}

proc um {dbu} { return [expr {double($dbu) / $::dbu_per_micron}] }

proc format_um {dbu} { return [format %.2f [um $dbu]] }

# INPUTS
proc required_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    give_up read "$variable is not set"
  }
  foreach path $::env($variable) {
    if {![file readable $path]} { give_up read "$path cannot be read" }
  }
  return $::env($variable)
}

set def_file [required_file CHECK_DEF]
set lefs [concat [required_file KIT_TECH_LEF] [required_file KIT_CELL_LEF] [required_file KIT_MACRO_LEFS]]
set top_check [expr {[info exists ::env(CHECK_PARTITION_LEF)] && $::env(CHECK_PARTITION_LEF) ne ""}]
if {$top_check} {
  lappend lefs [required_file CHECK_PARTITION_LEF]
  set partition_def [required_file CHECK_PARTITION_DEF]
}

proc load_design {db lefs def} {
  foreach lef $lefs {
    if {[catch {odb::read_lef $db $lef} message]} { give_up read "$lef: $message" }
  }
  if {[catch {odb::read_def [$db getTech] $def} chip]} { give_up read "$def: $chip" }
  if {$chip eq "NULL" || $chip eq ""} { give_up read "$def gave no design" }
  return [$chip getBlock]
}

set block [load_design [ord::get_db] $lefs $def_file]
set level [$block getName]
set dbu_per_micron [[ord::get_db] getDbuPerMicron]
if {$level ni [list $partition_name $top_name]} { give_up read "$def_file holds $level" }
if {($level eq $top_name) != $top_check} {
  give_up read "the partition's LEF and DEF are given for the top alone, not for $level"
}
if {$top_check} {
  set partition_block [load_design [odb::dbDatabase_create] [lrange $lefs 0 end-1] $partition_def]
}
set tech [[ord::get_db] getTech]
# Areas are kept as numbers, since the rectangles that odb returns are temporary. A DEF
# keeps no core area, so odb takes the rows' extent, which at the top ends at the spine.
proc corners {rect} { return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] }
lassign [corners [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [corners [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# HALO
# The flow cuts the rows around every macro by its halo, which the DEF does not keep,
# so the halo is read from the floorplan settings.
set settings_file [file join [file dirname [info script]] .. flow $level floorplan.tcl]
set halo_x ""
set halo_y ""
if {[file readable $settings_file]} {
  set channel [open $settings_file]
  set settings [read $channel]
  close $channel
  regexp {cut_rows\s+-halo_width_x\s+(\S+)\s+-halo_width_y\s+(\S+)} $settings -> halo_x halo_y
  regexp {set\s+macro_halo\s+([0-9.]+)} $settings -> macro_halo
  if {$halo_x eq {$macro_halo} && [info exists macro_halo]} { set halo_x $macro_halo }
}
if {![string is double -strict $halo_x] || ![string is double -strict $halo_y]} {
  give_up halo "no cut_rows halo in $settings_file"
}
# An edge counts as met by a macro when less than one halo width is left to it.
set halo_x [expr {round($halo_x * $dbu_per_micron)}]
set halo_y [expr {round($halo_y * $dbu_per_micron)}]

# OBJECTS
proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return $found
}

proc span {insts} {
  set boxes [lmap inst $insts { $inst getBBox }]
  return [list [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] \
    [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
}

proc west_to_east {insts} {
  return [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $insts]
}

proc signal_bterms {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend found $bterm }
  }
  return $found
}

proc pin_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  return $boxes
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
set srams [concat [macros_of $block $partition_memory] [macros_of $block $marker_memory]]
set partitions {}
foreach inst [macros_of $block $partition_name] {
  if {![regexp {^u_stripe([0-9]+)$} [$inst getName] -> stripe]} {
    give_up partitions "partition [$inst getName] has no stripe number"
  }
  dict set partitions $stripe $inst
}
set partition_stripes [lsort -integer [dict keys $partitions]]

# The spine is the core below the partitions' row.
if {$level eq $top_name && [dict size $partitions]} {
  set spine_top [tcl::mathfunc::min {*}[lmap inst [dict values $partitions] { [$inst getBBox] yMin }]]
}

# PARTITION UTILIZATION
if {$level eq $partition_name} {
  check utilization {
    # Filler cells are left out, so a routed DEF reads as its placement plus tree and repair.
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_SPACER"} { continue }
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set percent [expr {100.0 * $area / (double($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
    lassign $utilization_window low high
    verdict [expr {$percent >= $low && $percent <= $high}] [format %.1f%% $percent] \
      "outside $low% to $high% around the plan of $utilization_plan%"
  }
}

# KEEP-OUTS
check keepout {
  if {![llength $macros]} { error "no macros" }
  set intruders {}
  foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach cell $cells {
      set cell_box [$cell getBBox]
      if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
        lappend intruders "[$cell getName] in [$macro getName]"
      }
    }
  }
  verdict [expr {![llength $intruders]}] [llength $intruders]/[llength $cells] \
    "cells inside a macro or its halo of [format_um $halo_x] x [format_um $halo_y] um: [lrange $intruders 0 4]"
}

if {$level eq $top_name} {
  check partition_area {
    if {[dict size $partitions] != $partition_count} { error "[dict size $partitions] partitions" }
    lassign [span [dict values $partitions]] x0 y0 x1 y1
    set intruders {}
    foreach cell $cells {
      set box [$cell getBBox]
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend intruders [$cell getName]
      }
    }
    verdict [expr {![llength $intruders]}] [llength $intruders]/[llength $cells] \
      "top-level cells in the partitions' row, channels included: [lrange $intruders 0 4]"
  }
}

# MACRO ORIENTATION AND ORDER
check sram_orientation {
  if {![llength $srams]} { error "no SRAMs" }
  set turned {}
  foreach sram $srams {
    if {[$sram getOrient] ne $sram_orientation} { lappend turned "[$sram getName] [$sram getOrient]" }
  }
  verdict [expr {![llength $turned]}] [expr {[llength $srams] - [llength $turned]}]/[llength $srams] \
    "not $sram_orientation: [join $turned {, }]"
}

# The box around the partition's four memories.
proc memory_column {block} {
  set memories [macros_of $block $::partition_memory]
  if {[llength $memories] != 4} { error "[llength $memories] partition memories in [$block getName]" }
  return [span $memories]
}

if {$level eq $partition_name} {
  check sram_column {
    set memories [macros_of $block $partition_memory]
    if {[llength $memories] != 4} { error "[llength $memories] partition memories" }
    set faults {}
    set wests [lsort -unique [lmap memory $memories { [$memory getBBox] xMin }]]
    if {[llength $wests] != 1} { lappend faults "west edges differ ([join [lmap x $wests { format_um $x }] {, }] um)" }
    lassign [memory_column $block] x0 y0 x1 y1
    set east_gap [expr {$die_x1 - $x1}]
    if {$east_gap < 0 || $east_gap >= $halo_x} { lappend faults "column [format_um $east_gap] um from the east edge" }
    set pointers {}
    set heights {}
    foreach memory $memories {
      set name [$memory getName]
      if {[string match $pointer_pattern $name]} { lappend pointers [[$memory getBBox] yMin] }
      if {[string match $height_pattern $name]} { lappend heights [[$memory getBBox] yMin] }
    }
    if {[llength $pointers] != 2 || [llength $heights] != 2} {
      lappend faults "[llength $pointers] pointer and [llength $heights] height memories"
    } elseif {[tcl::mathfunc::max {*}$pointers] >= [tcl::mathfunc::min {*}$heights]} {
      lappend faults "the pointer pair is not nearest the south edge"
    }
    verdict [expr {![llength $faults]}] east_gap=[format_um $east_gap]um [join $faults "; "]
  }
}

if {$level eq $top_name} {
  check marker_banks {
    set banks [macros_of $block $marker_memory]
    if {[llength $banks] != 2} { error "[llength $banks] marker banks" }
    set column [memory_column $partition_block]
    set column_x0 [lindex $column 0]
    set column_x1 [lindex $column 2]
    lassign [corners [$partition_block getDieArea]] origin_x
    set pins_east $origin_x
    foreach bterm [signal_bterms $partition_block] {
      foreach box [pin_boxes $bterm] { set pins_east [expr {max($pins_east, [$box xMax])}] }
    }
    set faults {}
    set under {}
    foreach bank $banks {
      set box [$bank getBBox]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set stripe ""
      dict for {index partition} $partitions {
        if {[$partition getOrient] ne "R0"} { error "[$partition getName] stands in [$partition getOrient]" }
        set shift [expr {[[$partition getBBox] xMin] - $origin_x}]
        if {$centre >= $column_x0 + $shift && $centre <= $column_x1 + $shift} {
          set stripe $index
          if {[$box xMin] < $pins_east + $shift + $halo_x} {
            lappend faults "[$bank getName] within a halo of [$partition getName]'s pins"
          }
          if {[$box xMax] > [[$partition getBBox] xMax]} {
            lappend faults "[$bank getName] reaches east of [$partition getName]"
          }
        }
      }
      if {$stripe eq ""} { lappend faults "[$bank getName] under no memory column" }
      lappend under $stripe
      if {[$box yMin] < $core_y0 || [$box yMax] > $spine_top} {
        lappend faults "[$bank getName] outside the spine"
      }
      if {[$bank getOrient] ne $sram_orientation} {
        lappend faults "[$bank getName] stands in [$bank getOrient]"
      }
    }
    if {[lsort -unique $under] ne [list $marker_stripe]} {
      lappend faults "banks under stripes [join $under { and }], not both under $marker_stripe"
    }
    verdict [expr {![llength $faults]}] stripes=[join $under +] [join $faults "; "]
  }
}

# SIGNAL PINS
if {$level eq $partition_name} {
  check signal_pins {
    lassign [memory_column $block] column_x0
    set datapath_east [expr {$column_x0 - $halo_x}]
    set faults {}
    set pins [signal_bterms $block]
    set east_most $die_x0
    foreach bterm $pins {
      set boxes [pin_boxes $bterm]
      if {![llength $boxes]} { lappend faults "[$bterm getName] unplaced" }
      foreach box $boxes {
        set east_most [expr {max($east_most, [$box xMax])}]
        if {[$box yMin] != $die_y0} {
          lappend faults "[$bterm getName] off the south edge at ([format_um [$box xMin]], [format_um [$box yMin]])"
        } elseif {[$box xMax] > $datapath_east} {
          lappend faults "[$bterm getName] east of the datapath at [format_um [$box xMax]] um"
        }
      }
    }
    verdict [expr {![llength $faults]}] [llength $pins]_pins_to_x=[format_um $east_most]um \
      "[llength $faults] faults, datapath east edge [format_um $datapath_east] um: [lrange $faults 0 4]"
  }
}

if {$level eq $top_name} {
  check signal_pins {
    set faults {}
    set pins [signal_bterms $block]
    set clock [$block findBTerm clk]
    if {$clock eq "NULL"} { error "no clk port" }
    set highest $die_y0
    set lowest {}
    foreach bterm $pins {
      set boxes [pin_boxes $bterm]
      if {![llength $boxes]} { lappend faults "[$bterm getName] unplaced" }
      foreach box $boxes {
        set highest [expr {max($highest, [$box yMax])}]
        if {[$box xMin] != $die_x0} {
          lappend faults "[$bterm getName] off the west edge at ([format_um [$box xMin]], [format_um [$box yMin]])"
        } elseif {[$box yMax] > $spine_top} {
          lappend faults "[$bterm getName] above the spine at [format_um [$box yMax]] um"
        }
        if {$lowest eq "" || [$box yMin] < [lindex $lowest 1]} { set lowest [list [$bterm getName] [$box yMin]] }
      }
    }
    if {[lindex $lowest 0] ne "clk"} { lappend faults "[lindex $lowest 0] lies south of clk" }
    verdict [expr {![llength $faults]}] [llength $pins]_pins_to_y=[format_um $highest]um \
      "[llength $faults] faults, spine top [format_um $spine_top] um: [lrange $faults 0 4]"
  }

  check supply_pins {
    set layer [$tech findLayer $supply_layer]
    if {$layer eq "NULL"} { error "no layer $supply_layer" }
    set band [expr {round($tap_edge_band * $dbu_per_micron)}]
    set faults {}
    set figure {}
    foreach supply {VDD VSS} {
      set bterm [$block findBTerm $supply]
      if {$bterm eq "NULL"} { lappend faults "no $supply port"; continue }
      set edges {}
      foreach box [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} [pin_boxes $bterm]] {
        if {[$box getTechLayer] ne $layer} {
          lappend faults "$supply tap on [[$box getTechLayer] getName]"
        } elseif {[$box yMin] - $die_y0 <= $band} {
          lappend edges S
        } elseif {$die_y1 - [$box yMax] <= $band} {
          lappend edges N
        } else {
          lappend faults "$supply tap at y [format_um [$box yMin]] um on neither edge"
        }
      }
      lappend figure $supply=[join $edges ""]
      if {[llength [pin_boxes $bterm]] != $supply_taps} { lappend faults "$supply has [llength [pin_boxes $bterm]] taps" }
      if {[regexp {NN|SS} [join $edges ""]]} { lappend faults "$supply taps do not alternate between the edges" }
    }
    verdict [expr {![llength $faults]}] [join $figure ,] [join $faults "; "]
  }

  # OUTLINE AND CHANNELS
  check aspect_ratio {
    set ratio [expr {double($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
    lassign $aspect_window low high
    verdict [expr {$ratio >= $low && $ratio <= $high}] [format %.2f $ratio] \
      "outside $low to $high around the plan of $aspect_plan"
  }

  check channels {
    if {[dict size $partitions] != $partition_count} { error "[dict size $partitions] partitions" }
    set row [west_to_east [dict values $partitions]]
    set widths {}
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      lappend widths [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    }
    set widest [tcl::mathfunc::max {*}$widths]
    verdict [expr {$widest <= round($channel_limit * $dbu_per_micron)}] [format_um $widest]um \
      "channels of [join [lmap width $widths { format_um $width }] {, }] um, limit $channel_limit um"
  }

  check partition_row {
    if {[dict size $partitions] != $partition_count} { error "[dict size $partitions] partitions" }
    set faults {}
    set row [west_to_east [dict values $partitions]]
    set order [lmap inst $row { $inst getName }]
    if {$order ne [lmap stripe $partition_stripes { string cat u_stripe $stripe }] || [lindex $partition_stripes 0] != 0} {
      lappend faults "west to east [join $order {, }]"
    }
    if {[llength [lsort -unique [lmap inst $row { [$inst getBBox] yMin }]]] != 1} {
      lappend faults "south edges differ"
    }
    set north_gap [expr {$die_y1 - [tcl::mathfunc::max {*}[lmap inst $row { [$inst getBBox] yMax }]]}]
    if {$north_gap < 0 || $north_gap >= $halo_x} {
      lappend faults "row [format_um $north_gap] um from the north edge"
    }
    verdict [expr {![llength $faults]}] north_gap=[format_um $north_gap]um [join $faults "; "]
  }
}

# ROUTING LAYERS
# Only supply nets may use a layer above the signal layers, and only at the top.
proc judge {net_name supply layer} {
  upvar #0 faults faults shapes shapes highest highest limit limit
  if {$layer eq "NULL"} { return }
  incr shapes
  set level [$layer getRoutingLevel]
  if {!$supply} { set highest [expr {max($highest, $level)}] }
  if {$level > $limit && (!$supply || $::level ne $::top_name)} {
    lappend faults "$net_name on [$layer getName]"
  }
}

check routing_layers {
  set limit [$tech findLayer $signal_top_layer]
  if {$limit eq "NULL"} { error "no layer $signal_top_layer" }
  set limit [$limit getRoutingLevel]
  set faults {}
  set shapes 0
  set highest 0
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach box [pin_boxes $bterm] {
      judge "pin [$bterm getName]" $supply [$box getTechLayer]
    }
  }
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          judge [$net getName] $supply [$via getTopLayer]
        } else {
          judge [$net getName] $supply [$box getTechLayer]
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_VIA} {
        judge [$net getName] $supply [[$decoder getVia] getTopLayer]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        judge [$net getName] $supply [[$decoder getTechVia] getTopLayer]
      } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE \
          $odb::dbWireDecoder_RECT]} {
        judge [$net getName] $supply [$decoder getLayer]
      }
    }
  }
  set top_signal [expr {$highest ? [[$tech findRoutingLayer $highest] getName] : "none"}]
  verdict [expr {![llength $faults]}] signals_to_$top_signal \
    "[llength $faults] of $shapes shapes above $signal_top_layer: [lrange [lsort -unique $faults] 0 4]"
}

# SCAN PORTS
check scan_ports {
  set missing {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
      if {[$block findBTerm $port] eq "NULL"} { lappend missing $port }
    }
  }
  verdict [expr {![llength $missing]}] [expr {2 * $scan_chains - [llength $missing]}]/[expr {2 * $scan_chains}] \
    "missing [join $missing {, }]"
}

# SCAN CHAINS
proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm $::scan_data_pin] ne "NULL" && [$master findMTerm $::scan_enable_pin] ne "NULL"}]
}

# A net that reaches the scan enable of at least one scan flop
proc is_scan_enable_net {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $::scan_enable_pin
        && [is_scan_flop [$iterm getInst]]} { return 1 }
  }
  return 0
}

proc is_pass_cell {inst} {
  foreach pattern $::scan_pass_cells {
    if {[string match $pattern [[$inst getMaster] getName]]} { return 1 }
  }
  return 0
}

proc output_nets {inst names} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && ($names eq "" || [[$iterm getMTerm] getName] in $names)} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# The scan objects that a net reaches through pass cells: {flop INST}, {partition INST
# CHAIN} or {port CHAIN}.
proc scan_successors {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} { continue }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq $::scan_data_pin} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> chain]} {
        lappend found [list partition $inst $chain]
      } elseif {[is_pass_cell $inst] && $pin in $::scan_pass_inputs} {
        lappend queue {*}[output_nets $inst ""]
      } elseif {$pin eq $::scan_mux_input && [string match $::scan_mux_cells [[$inst getMaster] getName]]} {
        # A flop without scan pins joins a chain through a mux whose output feeds only its D
        # and whose select shares a net with the scan enables of scan flops
        if {![is_scan_enable_net [[$inst findITerm $::scan_mux_select] getNet]]} { continue }
        set loads {}
        foreach net_out [output_nets $inst ""] {
          foreach load [$net_out getITerms] {
            if {[$load isInputSignal]} { lappend loads $load }
          }
        }
        if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
          lappend found [list muxed [[lindex $loads 0] getInst]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} { lappend found [list port $chain] }
    }
  }
  return $found
}

# The instance that drives a net, through pass cells.
proc scan_driver {net} {
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![is_pass_cell $driver]} { return $driver }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in $::scan_pass_inputs} { set net [$iterm getNet] }
    }
  }
  return ""
}

# Flops a chain passes from scan_in to scan_out, with those of the partitions it enters.
proc trace_chain {block chain partition_lengths flops_name} {
  upvar $flops_name flops
  set nets [list [[$block findBTerm scan_in\[$chain\]] getNet]]
  set length 0
  while 1 {
    set next {}
    foreach net $nets {
      if {$net ne "NULL"} { lappend next {*}[scan_successors $net] }
    }
    if {[llength $next] != 1} {
      error "chain $chain reaches [llength $next] scan inputs after $length flops"
    }
    lassign [lindex $next 0] kind object index
    switch $kind {
      port {
        if {$object != $chain} { error "chain $chain leaves at scan_out\[$object\]" }
        return $length
      }
      flop {
        if {[dict exists $flops $object]} { error "chain $chain loops at [$object getName]" }
        dict set flops $object $chain
        incr length
        set nets [output_nets $object $::scan_outputs]
      }
      muxed {
        if {[dict exists $::muxed_flops $object]} { error "chain $chain loops at [$object getName]" }
        dict set ::muxed_flops $object $chain
        incr length
        set nets [output_nets $object $::scan_outputs]
      }
      partition {
        if {![dict exists $partition_lengths $index]} { error "partition chain $index unknown" }
        incr length [dict get $partition_lengths $index]
        set nets [list [[$object findITerm scan_out\[$index\]] getNet]]
      }
    }
  }
}

proc scan_state {block} {
  set total 0
  set stitched 0
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} { continue }
    incr total
    set driver [scan_driver [[$inst findITerm $::scan_data_pin] getNet]]
    if {$driver ne "" && $driver ne $inst && [is_scan_flop $driver]} { incr stitched }
  }
  return [list $total $stitched]
}

set muxed_flops {}
proc chain_lengths {block partition_lengths} {
  set flops {}
  set lengths {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    dict set lengths $chain [trace_chain $block $chain $partition_lengths flops]
  }
  lassign [scan_state $block] total
  if {[dict size $flops] != $total} {
    error "[expr {$total - [dict size $flops]}] of $total scan flops on no chain"
  }
  return $lengths
}

check scan_chains {
  lassign [scan_state $block] total stitched
  set required [expr {[info exists ::env(STITCHED)] && $::env(STITCHED) eq "1"}]
  if {!$total} {
    verdict 0 0 "no scan flops"
  } elseif {!$stitched} {
    list [expr {$required ? "FAIL" : "SKIP"}] 0/$total [expr {$required ? "not stitched" : "not stitched yet"}]
  } else {
    set partition_lengths {}
    if {$level eq $top_name} {
      set partition_lengths [chain_lengths $partition_block {}]
    }
    set lengths [dict values [chain_lengths $block $partition_lengths]]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    set spread [expr {$shortest ? double($longest) / $shortest - 1 : 1e9}]
    verdict [expr {$spread <= $scan_balance}] $shortest-$longest \
      "longest chain [format %.1f [expr {100 * $spread}]]% over the shortest, limit [expr {100 * $scan_balance}]%"
  }
}

# SUMMARY
puts "$level: [dict get $counts PASS] passed, [dict get $counts FAIL] failed, [dict get $counts SKIP] skipped"
exit [expr {[dict get $counts FAIL] > 0}]
