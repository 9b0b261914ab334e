# ANTENNA DIODES AHEAD OF ROUTING
# The router joins a diode beside a gate in its own row over Metal3, which
# leaves a long Metal2 run on the gate unprotected, and it may join the
# driver itself only through a higher layer. A gate far from its driver
# therefore gets a diode before global routing, in the gate pin's column a
# row or two away, where one Metal2 segment joins them. The ratio is
# estimated from the distance to the driver at minimum width on one layer,
# plus the metal that a macro's LEF gives its pin. check_antennas leaves that
# metal out, so macro pins get the lower threshold. Gates without a free site
# nearby are left to repair_antennas.
set diode_risk_ratio 300
set macro_risk_ratio 200
set diode_wire_width 0.2
set diode_max_shift 4

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set row_height [ord::microns_to_dbu 3.78]
set site_width [ord::microns_to_dbu 0.48]
set diode_width [$diode_master getWidth]
set diode_pin [[$diode_master findMTerm A] getBBox]
set diode_pin_x [expr {([$diode_pin xMin] + [$diode_pin xMax]) / 2}]

# GATE AREAS
# From the cell LEF and each SRAM's LEF. The partition's inputs are left out:
# each has a diode inside beside its pin, which its abstract states as
# diffusion area.
set lef_files [list $::env(TOP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/[$master getName].lef
    if {[$master isBlock] && [file exists $lef]} {
      lappend lef_files $lef
    }
  }
}
set gate_area [dict create]
set pin_metal [dict create]
foreach lef $lef_files {
  set handle [open $lef]
  while {[gets $handle line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro_name]} {
      continue
    }
    if {[regexp {^\s+PIN\s+(\S+)} $line -> pin_name]} {
      continue
    }
    if {[regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
      dict set gate_area $macro_name/$pin_name $area
    }
    if {[regexp {ANTENNAPARTIALMETALAREA\s+([0-9.]+)} $line -> area]} {
      set key $macro_name/$pin_name
      dict set pin_metal $key [expr {$area + ([dict exists $pin_metal $key] ? [dict get $pin_metal $key] : 0)}]
    }
  }
  close $handle
}
if {[dict size $gate_area] == 0} {
  error "antenna_diodes: no ANTENNAGATEAREA in [join $lef_files]"
}

# FREE SITES
# Row segments and occupied spans by row origin, from every placed cell,
# macro and hard blockage.
set row_segments [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}
set row_origins [lsort -integer [dict keys $row_segments]]
set occupied [dict create]
proc occupy {x0 y0 x1 y1} {
  global occupied row_origins row_height
  foreach y $row_origins {
    if {$y < $y1 && $y + $row_height > $y0} {
      dict lappend occupied $y [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } else {
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc site_free {x y} {
  global row_segments occupied diode_width
  set inside 0
  foreach segment [dict get $row_segments $y] {
    lassign $segment x0 x1
    if {$x >= $x0 && $x + $diode_width <= $x1} {
      set inside 1
    }
  }
  if {!$inside || ![dict exists $occupied $y]} {
    return $inside
  }
  foreach span [dict get $occupied $y] {
    lassign $span x0 x1
    if {$x < $x1 && $x + $diode_width > $x0} {
      return 0
    }
  }
  return 1
}

# GATES AT RISK
proc pin_center {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# An ECO may name the nets to look at in diode_nets.
if {![info exists diode_nets]} {
  set diode_nets [$block getNets]
}
set at_risk {}
foreach net $diode_nets {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [pin_center $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      set driver [pin_center $bterm]
    }
  }
  if {$driver eq {}} {
    continue
  }
  lassign $driver driver_x driver_y
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || ![dict exists $gate_area $key]} {
      continue
    }
    lassign [pin_center $iterm] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    set metal [expr {$distance * $diode_wire_width}]
    if {[dict exists $pin_metal $key]} {
      set metal [expr {$metal + [dict get $pin_metal $key]}]
    }
    set ratio [expr {$metal / [dict get $gate_area $key]}]
    if {$ratio > ([[[$iterm getInst] getMaster] isBlock] ? $macro_risk_ratio : $diode_risk_ratio)} {
      lappend at_risk [list $ratio $net $iterm $x $y $driver_y]
    }
  }
}

# PLACEMENT
# Candidates in order: the pin's column in the two rows above and below, up
# to diode_max_shift sites aside, the column up to ten rows towards the
# driver (a vertical run passes there), beside the gate in its own row, then
# up to four times as far in three rows each way. Away from the column the
# router joins the diode over Metal3, which still protects a Metal3 run.
proc find_spot {gate pin_x pin_y driver_y} {
  global row_origins row_height row_segments site_width diode_pin_x diode_max_shift
  set gate_box [$gate getBBox]
  set rows {}
  set path_rows {}
  foreach y $row_origins {
    if {$y < [$gate_box yMax] && $y + $row_height > [$gate_box yMin]} {
      continue
    }
    set offset [expr {abs($y + $row_height / 2 - $pin_y)}]
    if {$offset <= 3.5 * $row_height} {
      lappend rows [list $offset $y]
    }
    if {$offset <= 10.5 * $row_height && ($y - $pin_y) * ($driver_y - $pin_y) > 0} {
      lappend path_rows [list $offset $y]
    }
  }
  set rows [lmap row [lsort -real -index 0 $rows] {lindex $row 1}]
  set path_rows [lmap row [lsort -real -index 0 $path_rows] {lindex $row 1}]
  set near_rows [lrange $rows 0 3]
  set column_x [expr {(($pin_x - $diode_pin_x) / $site_width) * $site_width}]
  for {set shift 0} {$shift <= $diode_max_shift} {incr shift} {
    foreach x [list [expr {$column_x - $shift * $site_width}] [expr {$column_x + $shift * $site_width}]] {
      foreach y $near_rows {
        if {[site_free $x $y]} {
          return [list $x $y [expr {$shift == 0 ? "column" : "shifted"}]]
        }
      }
    }
  }
  foreach y $path_rows {
    if {[site_free $column_x $y]} {
      return [list $column_x $y column]
    }
  }
  set own_row [$gate_box yMin]
  if {![[$gate getMaster] isBlock] && [dict exists $row_segments $own_row]} {
    for {set shift 1} {$shift <= 2 * $diode_max_shift} {incr shift} {
      foreach x [list [expr {[$gate_box xMin] - $shift * $site_width}] [expr {[$gate_box xMax] + ($shift - 1) * $site_width}]] {
        if {[site_free $x $own_row]} {
          return [list $x $own_row beside]
        }
      }
    }
  }
  for {set shift [expr {$diode_max_shift + 1}]} {$shift <= 4 * $diode_max_shift} {incr shift} {
    foreach x [list [expr {$column_x - $shift * $site_width}] [expr {$column_x + $shift * $site_width}]] {
      foreach y $rows {
        if {[site_free $x $y]} {
          return [list $x $y nearby]
        }
      }
    }
  }
  return {}
}

set column_diodes 0
set shifted_diodes 0
set beside_diodes 0
set nearby_diodes 0
set skipped_gates 0
set diode_index 0
foreach entry [lsort -real -decreasing -index 0 $at_risk] {
  lassign $entry ratio net iterm pin_x pin_y driver_y
  set spot [find_spot [$iterm getInst] $pin_x $pin_y $driver_y]
  if {$spot eq {}} {
    incr skipped_gates
    continue
  }
  lassign $spot x y kind
  incr ${kind}_diodes
  set cell [odb::dbInst_create $block $diode_master gate_diode_[incr diode_index]]
  [$cell findITerm A] connect $net
  $cell setOrient [dict get $row_orient $y]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  dict lappend occupied $y [list $x [expr {$x + $diode_width}]]
}
detailed_placement
global_connect
puts "antenna_diodes: [llength $at_risk] gates over an estimated ratio of $diode_risk_ratio ($macro_risk_ratio at macros),\
  $column_diodes diodes in the pin's column, $shifted_diodes shifted up to $diode_max_shift sites,\
  $beside_diodes beside the gate, $nearby_diodes further, $skipped_gates gates without a free site"
