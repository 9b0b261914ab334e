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
  return [expr {double($value) / $::dbu}]
}

proc box_text {box} {
  return [format "%.2f %.2f %.2f %.2f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set database [need_file CHECK_DB]
set settings [need_file CHECK_SETTINGS]
set floorplan_report [need_file CHECK_FLOORPLAN_REPORT]
set chains_report [need_file CHECK_CHAINS_REPORT]

source $settings
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# REPORT FIGURES
set figures {}
set handle [open $floorplan_report]
foreach line [split [read $handle] \n] {
  if {[regexp {^(\w+) (.+)$} $line -> key value]} {
    dict set figures $key $value
  }
}
close $handle
foreach key {cell_area_after_scan_um2 macro_halo_area_um2} {
  if {![dict exists $figures $key]} {
    puts "FAIL  inputs: $floorplan_report has no $key"
    puts "CHECK FAIL"
    exit 1
  }
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == [llength $macro_rules] / 3}] macro_count \
  "[llength $macros] macros, [expr {[llength $macro_rules] / 3}] expected"

set grid [$tech getManufacturingGrid]
set keepout_area 0.0
foreach {pattern edge orientation} $macro_rules {
  set found {}
  foreach inst $macros {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    result 0 macro/$pattern "[llength $found] instances"
    continue
  }
  set macro [lindex $found 0]
  set name [$macro getName]
  set box [$macro getBBox]
  set placed [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}]
  result $placed macro_fixed/$name [$macro getPlacementStatus]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  result $inside macro_inside_core/$name "[box_text $box] in [box_text $core]"
  lassign [$macro getLocation] x y
  result [expr {$x % $grid == 0 && $y % $grid == 0}] macro_grid/$name "origin [um $x] [um $y] on a [um $grid] um grid"
  result [expr {[$macro getOrient] eq $orientation}] macro_orientation/$name \
    "[$macro getOrient], $orientation turns the pin row toward the logic"
  set tolerance [expr {int(1.0 * $dbu)}]
  switch $edge {
    south { set gap [expr {[$box yMin] - [$core yMin]}] }
    north { set gap [expr {[$core yMax] - [$box yMax]}] }
  }
  result [expr {$gap <= $tolerance && [$core xMax] - [$box xMax] <= $tolerance}] macro_edge/$name \
    "on the $edge and east core edges, [format %.2f [um $gap]] um off"

  # Keep-out: no standard cell and no row within the halo, clipped to the core.
  set halo [expr {int($macro_halo * $dbu)}]
  set keep_left [expr {max([$core xMin], [$box xMin] - $halo)}]
  set keep_bottom [expr {max([$core yMin], [$box yMin] - $halo)}]
  set keep_right [expr {min([$core xMax], [$box xMax] + $halo)}]
  set keep_top [expr {min([$core yMax], [$box yMax] + $halo)}]
  set keepout_area [expr {$keepout_area + [um [expr {$keep_right - $keep_left}]] * [um [expr {$keep_top - $keep_bottom}]]}]
  set intruders {}
  foreach inst [$block getInsts] {
    set cell_box [$inst getBBox]
    if {![[$inst getMaster] isBlock] && [$cell_box xMax] > $keep_left && [$cell_box xMin] < $keep_right \
      && [$cell_box yMax] > $keep_bottom && [$cell_box yMin] < $keep_top} {
      lappend intruders [$inst getName]
    }
  }
  result [expr {![llength $intruders]}] macro_keepout/$name \
    "[llength $intruders] cells within $macro_halo um [lrange $intruders 0 2]"
  set rows_inside 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $keep_left && [$row_box xMin] < $keep_right \
      && [$row_box yMax] > $keep_bottom && [$row_box yMin] < $keep_top} {
      incr rows_inside
    }
  }
  result [expr {$rows_inside == 0}] macro_rows/$name "$rows_inside rows under the macro or its halo"
}

# PLACEMENT
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result [expr {$unplaced == 0}] placed "$unplaced instances not placed"

set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
result [expr {![llength $floating]}] supply_pins "[llength $floating] supply pins off their net [lrange $floating 0 2]"

# UTILIZATION
# The plan's figure: cell area after scan replacement over the core less the
# macros and their halos. OpenROAD's counts the macros in.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set free_area [expr {$core_area - $keepout_area}]
set planned [expr {[dict get $figures cell_area_after_scan_um2] / $free_area}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed_utilization [expr {$cell_area / $free_area}]
set openroad_utilization [expr {($cell_area + $macro_area) / $core_area}]
result [expr {abs($planned - $utilization) <= 0.01}] utilization \
  [format "%.1f%% at the floorplan (target %.0f%%), %.1f%% placed with repair cells, OpenROAD's figure %.1f%%" \
    [expr {100 * $planned}] [expr {100 * $utilization}] [expr {100 * $placed_utilization}] [expr {100 * $openroad_utilization}]]

# ASPECT
# The partition's shape serves the top's: four dies about the spine between
# the top's strips must give the top's ratio.
set width [um [$die dx]]
set height [um [$die dy]]
set top_width [expr {$top_west_strip + $top_column_channel + $top_east_strip + 2 * $width}]
set top_height [expr {$top_spine + $top_edge_channels + 2 * $height}]
set top_ratio [expr {$top_width / $top_height}]
result [expr {abs($top_ratio - $top_aspect_ratio) <= 0.05}] aspect_ratio \
  [format "die %.2f x %.2f um (ratio %.2f, core %.2f x %.2f um), top %.0f x %.0f um, ratio %.3f (target %.1f)" \
    $width $height [expr {$width / $height}] [um [$core dx]] [um [$core dy]] $top_width $top_height $top_ratio $top_aspect_ratio]

# PINS
set window_left [$core xMax]
foreach inst $macros {
  if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
    set window_left [[$inst getBBox] xMin]
  }
}
set misplaced {}
set signal_pins 0
set supply_pins 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        incr supply_pins
        if {$layer ne $supply_pin_layer} {
          lappend misplaced "[$bterm getName] on $layer"
        }
        continue
      }
      incr signal_pins
      switch $pin_edge {
        north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
        south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
      }
      if {!$on_edge || $layer ni $pin_layers || [$box xMin] < [$core xMin] || [$box xMax] > $window_left} {
        lappend misplaced "[$bterm getName] $layer [box_text $box]"
      }
    }
  }
  if {![llength [$bterm getBPins]]} {
    lappend misplaced "[$bterm getName] unplaced"
  }
}
result [expr {![llength $misplaced] && $signal_pins > 0 && $supply_pins > 0}] pins \
  "$signal_pins signal pins on the $pin_edge edge west of the window buffer on $pin_layers, $supply_pins supply shapes on $supply_pin_layer; [llength $misplaced] misplaced [lrange $misplaced 0 2]"

# ROUTING LAYERS
set max_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $max_level} {
        lappend high [$net getName]
      }
    }
  }
}
result [expr {$max_signal_layer eq "Metal5" && ![llength $high]}] routing_layers \
  "signals up to $max_signal_layer; [llength $high] signal nets above it"

# SCAN CHAINS
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set plain {}
set scan_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dfrbp* $master]} {
    lappend plain [$inst getName]
  } elseif {$master in $scan_masters && [string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
  } elseif {$master in $scan_masters} {
    dict set scan_flops [$inst getName] 0
  }
}
result [expr {![llength $plain]}] scan_replaced "[llength $plain] flops without scan [lrange $plain 0 2]"

# Follows a net through repair buffers to the one scan input that it feeds.
proc next_in_chain {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($master eq $::lockup_cell && $pin eq "D")} {
        lappend found $inst
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# The port that drives a net, through repair buffers.
proc source_port {net} {
  while {1} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      return ""
    }
    set net [[$buffer findITerm A] getNet]
  }
}

set lengths {}
set chain_count 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    result 0 chain/$chain "scan_in\[$chain\] has no net"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ok 1
  set detail ""
  while {1} {
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      set ok 0
      set detail "[llength $next] scan inputs follow net [$net getName]"
      break
    }
    set inst [lindex $next 0]
    if {[[$inst getMaster] getName] eq $lockup_cell} {
      set ends {}
      set pending [list [[$inst findITerm Q] getNet]]
      while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach term [$current getBTerms] {
          lappend ends [$term getName]
        }
        foreach iterm [$current getITerms] {
          set master [[$iterm getInst] getMaster]
          if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [$master getName]]} {
            lappend pending [[[$iterm getInst] findITerm X] getNet]
          } elseif {![$iterm isOutputSignal] && [$master getName] eq $::scan_out_gate_cell} {
            if {[source_port [[[$iterm getInst] findITerm B] getNet]] ne $::scan_out_enable} {
              set ok 0
              set detail "output gate [[$iterm getInst] getName] is not enabled by $::scan_out_enable"
            }
            lappend pending [[[$iterm getInst] findITerm X] getNet]
          }
        }
      }
      if {"scan_out\[$chain\]" ni $ends} {
        set ok 0
        set detail "lockup latch [$inst getName] reaches $ends"
      }
      if {$ok} {
        set detail "ends in lockup latch [$inst getName]"
      }
      break
    }
    if {![dict exists $scan_flops [$inst getName]] || [dict get $scan_flops [$inst getName]]} {
      set ok 0
      set detail "[$inst getName] is no scan flop or is in two chains"
      break
    }
    dict set scan_flops [$inst getName] 1
    incr length
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set ok 0
      set detail "[$inst getName] has no Q net"
      break
    }
  }
  result $ok chain/$chain "$length flops from scan_in\[$chain\] to scan_out\[$chain\], $detail"
  if {$ok} {
    lappend lengths $length
    incr chain_count
  }
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
result [expr {$chain_count == $scan_chains && $unchained == 0}] chains \
  "$chain_count of $scan_chains chains traced, $unchained scan flops in no chain"

# Spare flops keep their scan input and enable on their group's tie.
set chained_spares {}
foreach inst $spare_flops {
  foreach pin {SCD SCE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ![string match spare_*_tie_net [$net getName]]} {
      lappend chained_spares [$inst getName]
    }
  }
}
result [expr {![llength $chained_spares]}] spare_flops_off_chains \
  "[llength $spare_flops] spare flops, [llength $chained_spares] with a scan pin off their tie [lrange $chained_spares 0 2]"
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  result [expr {$spread <= 1}] chain_balance "lengths $lengths"
}

set reported 0
set handle [open $chains_report]
foreach line [split [read $handle] \n] {
  if {[regexp {^chain (\d+) (\d+) } $line -> chain length]} {
    incr reported
    if {[lindex $lengths $chain] ne $length} {
      result 0 chain_report/$chain "report gives $length, the database [lindex $lengths $chain]"
    }
  }
}
close $handle
result [expr {$reported == $scan_chains}] chain_report "$reported chains in $chains_report"

if {$failures} {
  puts "CHECK FAIL ($failures failed)"
  exit 1
}
puts "CHECK PASS"
