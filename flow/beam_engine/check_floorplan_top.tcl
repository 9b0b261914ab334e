set failures 0

proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

# A missing input ends the check with a failure, never with a pass.
proc need_file {variable} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    puts "FAIL  inputs: $variable does not name a file"
    puts "CHECK FAIL"
    exit 1
  }
  return $::env($variable)
}

proc um {value} {
  expr {double($value) / $::dbu}
}

set database [need_file CHECK_DB]
source [need_file CHECK_COMMON]
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# OUTLINE
# About twice as wide as tall. The partition's own outline (nearly twice as wide
# as tall itself) and the SRAM strip push the figure above 2.
set ratio [expr {$die_width / $die_height}]
result [expr {$ratio >= 1.6 && $ratio <= 2.8}] die_ratio \
  [format "%.2f x %.2f um, width over height %.2f (1.6 to 2.8)" $die_width $die_height $ratio]

# MACROS
# Each partition in its quadrant, the north pair mirrored about the x axis, and
# every one with its signal pins on the edge that faces the spine.
set middle_x [expr {($die_width + [dict get [floorplan_geometry] west_strip] - [dict get [floorplan_geometry] east_strip]) / 2}]
set middle_y [expr {$die_height / 2}]
set partitions {
  u_partition0 {west south R0}
  u_partition1 {west north MX}
  u_partition2 {east south R0}
  u_partition3 {east north MX}
}
set boxes {}
dict for {name rule} $partitions {
  lassign $rule column row orientation
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "beam_partition"} {
    result 0 partition/$name "no beam_partition of this name"
    continue
  }
  set box [$inst getBBox]
  dict set boxes $name $box
  set centre_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set centre_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set at_column [expr {$centre_x < $middle_x ? "west" : "east"}]
  set at_row [expr {$centre_y < $middle_y ? "south" : "north"}]
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend pin_y [um $y]
    }
  }
  set pin_low [tcl::mathfunc::min {*}$pin_y]
  set pin_high [tcl::mathfunc::max {*}$pin_y]
  set spine_edge [expr {$row eq "south" ? [um [$box yMax]] : [um [$box yMin]]}]
  set facing [expr {abs($pin_low - $spine_edge) < 2.0 && abs($pin_high - $spine_edge) < 2.0}]
  result [expr {$at_column eq $column && $at_row eq $row && [$inst getOrient] eq $orientation && $facing}] \
    partition/$name [format "%s %s, %s (%s %s %s expected), %d pins at y %.2f to %.2f, spine edge at %.2f" \
    $at_column $at_row [$inst getOrient] $column $row $orientation [llength $pin_y] $pin_low $pin_high $spine_edge]
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    lappend srams $inst
  }
}
result [expr {[llength $srams] == 2}] sram_count "[llength $srams] coarse-delay buffers"
foreach inst $srams {
  set box [$inst getBBox]
  set centre_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set expected [expr {$centre_y < $middle_y ? "MX" : "R0"}]
  result [expr {[$inst getOrient] eq $expected && [um [$box xMax]] <= [dict get [floorplan_geometry] west_strip]}] \
    sram/[$inst getName] [format "%s at %.2f %.2f, %s expected (pins towards the spine), in the west strip" \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] $expected]
}

# CHANNELS
# Plain channels are at most 40 um. The spine is not one: its width is
# reported, and must leave room for the buses (about 60 um of tracks).
if {[dict size $boxes] == 4} {
  set sw [dict get $boxes u_partition0]
  set nw [dict get $boxes u_partition1]
  set se [dict get $boxes u_partition2]
  set ne [dict get $boxes u_partition3]
  set channels [list \
    column_south [um [expr {[$se xMin] - [$sw xMax]}]] \
    column_north [um [expr {[$ne xMin] - [$nw xMax]}]] \
    south_edge [um [expr {min([$sw yMin], [$se yMin]) - [$die yMin]}]] \
    north_edge [um [expr {[$die yMax] - max([$nw yMax], [$ne yMax])}]]]
  foreach inst $srams {
    set box [$inst getBBox]
    lappend channels sram_to_partition_[expr {[um [$box yMin]] < $middle_y ? "south" : "north"}] \
      [um [expr {[$sw xMin] - [$box xMax]}]]
  }
  foreach {name width} $channels {
    result [expr {$width >= 0 && $width <= 40.0}] channel/$name [format "%.2f um (at most 40)" $width]
  }
  set spine [um [expr {min([$nw yMin], [$ne yMin]) - max([$sw yMax], [$se yMax])}]]
  result [expr {$spine >= 60.0}] channel/spine [format "%.2f um (at least 60 for the buses)" $spine]
}

# PIN SIDES
set west_ports {clk rst_n sample_valid sample_frame sample_subarray* sample_data* chain_in_valid
  chain_in_data* chip_id* scan_enable test_mode scan_in*}
set east_ports {chain_out_valid chain_out_data* status* scan_out*}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach pattern $west_ports {
    if {[string match $pattern $name]} {
      set side west
    }
  }
  foreach pattern $east_ports {
    if {[string match $pattern $name]} {
      set side east
    }
  }
  set box [$bterm getBBox]
  set at_edge ""
  if {[$box xMin] == [$die xMin]} {
    set at_edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set at_edge east
  }
  incr counted
  if {$side eq "" || $side ne $at_edge} {
    lappend misplaced "$name ($at_edge, $side expected)"
  }
}
result [expr {$counted > 0 && [llength $misplaced] == 0}] pin_sides \
  "$counted signal pins, [llength $misplaced] off their side[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 5] {, }]" : ""}]"

# ROUTING LAYERS
# No signal above TopMetal1, supply pins and straps up to TopMetal2.
set signal_top [[$tech findLayer TopMetal1] getRoutingLevel]
set supply_top [[$tech findLayer TopMetal2] getRoutingLevel]
set high_signals {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
      if {!$supply && $level > $signal_top} {
        lappend high_signals [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $signal_top} {
        lappend high_signals [$net getName]
        break
      }
    }
  }
}
result [expr {[llength $high_signals] == 0}] signal_layers \
  "[llength $high_signals] signal pins or wires above TopMetal1"

foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    result 0 supply/$name "no such net"
    continue
  }
  set highest 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  result [expr {$highest == $supply_top && $pin_layers eq "TopMetal2"}] supply/$name \
    "straps up to [[$tech findRoutingLayer $highest] getName], pins on [join $pin_layers {, }] (TopMetal2 expected)"
}

if {$failures} {
  puts "CHECK FAIL ($failures failed)"
  exit 1
}
puts "CHECK PASS"
