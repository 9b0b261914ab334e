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

# A missing or unreadable input ends the check with a failure, never a pass.
proc stop {detail} {
  puts "FAIL  inputs: $detail"
  puts "CHECK FAIL"
  exit 1
}

proc need_file {variable} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)] || ![file readable $::env($variable)]} {
    stop "$variable does not name a readable file"
  }
  return $::env($variable)
}

proc need_number {variable} {
  if {![info exists ::env($variable)] || ![string is double -strict $::env($variable)]} {
    stop "$variable does not give a number"
  }
  return $::env($variable)
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc to_dbu {text} {
  return [expr {round($text * $::dbu)}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# At most three members of a list, for the detail of a failure.
proc first {items} {
  if {![llength $items]} {
    return ""
  }
  if {[llength $items] > 3} {
    return " ([join [lrange $items 0 2] {, }], ...)"
  }
  return " ([join $items {, }])"
}

# Shapes of every pin as "name layer xmin ymin xmax ymax" in database units.
proc pin_shapes {block} {
  set shapes {}
  foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
      lappend shapes "[$bterm getName] unplaced"
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes "[$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  return [lsort $shapes]
}

proc shape_text {shape} {
  if {[llength $shape] != 6} {
    return $shape
  }
  lassign $shape name layer x0 y0 x1 y1
  return [format "%s %s %.3f %.3f %.3f %.3f" $name $layer [um $x0] [um $y0] [um $x1] [um $y1]]
}

# Reports how two sorted lists of shapes differ.
proc compare_shapes {name expected found} {
  set missing {}
  foreach shape $expected {
    set index [lsearch -exact $found $shape]
    if {$index < 0} {
      lappend missing $shape
    } else {
      set found [lreplace $found $index $index]
    }
  }
  set missing [lmap shape $missing {shape_text $shape}]
  set extra [lmap shape $found {shape_text $shape}]
  result [expr {![llength $missing] && ![llength $extra]}] $name \
    "[llength $expected] expected, [llength $missing] missing[first $missing], [llength $extra] not in the reference[first $extra]"
}

set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
switch $level {
  partition {
    set design beam_partition
    set lef [need_file CHECK_LEF]
    set pin_map [need_file CHECK_PIN_MAP]
  }
  top {
    set design beam_engine
    set ports [need_file CHECK_PORTS]
  }
  default {
    stop "CHECK_LEVEL is '$level', not partition or top"
  }
}
set database [need_file CHECK_DB]
set tie_area_limit [need_number CHECK_TIE_AREA]
set tie_load_limit [need_number CHECK_TIE_LOADS]
set tie_distance_limit [need_number CHECK_TIE_DISTANCE]
set spare_share_min [need_number CHECK_SPARE_SHARE_MIN]
set spare_share_max [need_number CHECK_SPARE_SHARE_MAX]
set spare_reach_limit [need_number CHECK_SPARE_REACH]
set tie_capacitance_limit [need_number CHECK_TIE_CAPACITANCE]
set wire_scale [need_number CHECK_WIRE_SCALE]
set parasitics [need_file CHECK_SPEF]

# SPARES IN USE
# After a metal-only ECO, the spares that it rewired are listed, one a line
# with the instance first. Every other spare must stay as placed.
set used [dict create]
if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
  set handle [open [need_file CHECK_SPARES_USED]]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    dict set used [lindex [split $line "\t"] 0] 0
  }
  close $handle
  if {![dict size $used]} {
    stop "CHECK_SPARES_USED lists no spare"
  }
}
if {![info exists ::env(CHECK_LIBERTY)] || ![llength $::env(CHECK_LIBERTY)]} {
  stop "CHECK_LIBERTY names no Liberty file"
}
foreach library $::env(CHECK_LIBERTY) {
  if {![file readable $library] || [catch {read_liberty $library} message]} {
    stop "$library cannot be read as Liberty"
  }
}

if {[catch {read_db $database} message]} {
  stop "$database cannot be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design} {
  stop "$database does not hold $design"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# ROUTING
set unrouted {}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
result [expr {$routed > 0 && ![llength $unrouted]}] routed \
  "$routed nets routed, [llength $unrouted] with two or more pins and no wire[first $unrouted]"

# REFERENCE PINS, PARTITION
if {$level eq "partition"} {
  set size {}
  set reference [dict create]
  set problem ""
  set macro ""
  set pin ""
  set layer ""
  set handle [open $lef]
  set number 0
  foreach line [split [read $handle] \n] {
    incr number
    set line [string trim $line]
    if {[regexp {^MACRO\s+(\S+)$} $line -> macro]} {
      continue
    }
    if {$macro ne $design} {
      continue
    }
    if {[regexp {^SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;$} $line -> width height]} {
      set size [list [to_dbu $width] [to_dbu $height]]
    } elseif {[regexp {^PIN\s+(\S+)$} $line -> pin]} {
      dict set reference $pin {}
      set layer ""
    } elseif {[regexp {^OBS$} $line]} {
      set pin ""
    } elseif {[regexp {^END\s+(\S+)$} $line -> name]} {
      if {$name eq $pin} {
        set pin ""
      } elseif {$name eq $macro} {
        set macro ""
      }
    } elseif {$pin ne "" && [regexp {^LAYER\s+(\S+)\s*;$} $line -> layer]} {
      continue
    } elseif {$pin ne "" && [regexp {^RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;$} $line -> x0 y0 x1 y1]} {
      if {$layer eq "" && $problem eq ""} {
        set problem "line $number: a rectangle before any layer"
      }
      dict lappend reference $pin "$layer [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]"
    } elseif {$pin ne "" && $problem eq "" && [regexp {^(POLYGON|VIA|RECT)} $line]} {
      set problem "line $number cannot be read: $line"
    }
  }
  close $handle
  if {$problem eq "" && ![llength $size]} {
    set problem "no SIZE for MACRO $design"
  }
  if {$problem eq "" && ![dict size $reference]} {
    set problem "no pins in MACRO $design"
  }

  if {$problem ne ""} {
    result 0 die "$lef: $problem"
    result 0 pins "$lef: $problem"
  } else {
    lassign $size width height
    result [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == $width && [$die yMax] == $height}] die \
      [format "%.3f x %.3f um from %.3f %.3f, %s gives %.3f x %.3f um" [um [$die dx]] [um [$die dy]] \
        [um [$die xMin]] [um [$die yMin]] [file tail $lef] [um $width] [um $height]]
    set expected {}
    dict for {name pin_list} $reference {
      foreach shape $pin_list {
        lappend expected "$name $shape"
      }
    }
    compare_shapes pins [lsort $expected] [pin_shapes $block]
    set layout_pins [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
    result [expr {[lsort [dict keys $reference]] eq $layout_pins}] pin_names \
      "[llength $layout_pins] pins in the layout, [dict size $reference] in [file tail $lef]"
  }

  # The pin map gives each signal pin's first shape by its centre, to 10 nm.
  set handle [open $pin_map]
  set text [read $handle]
  close $handle
  set rows {}
  foreach line [split $text \n] {
    if {[regexp {^``(\S+)``\s+(\w+)\s+(\w+)\s+(\w+)\s+([0-9.]+)\s+([0-9.]+)\s*$} $line -> name direction layer edge x y]} {
      lappend rows [list $name $direction $layer $x $y]
    }
  }
  if {![regexp {The routed partition is ([0-9.]+) x ([0-9.]+) um} $text -> width height] || ![llength $rows]} {
    result 0 pin_map "$pin_map: no outline or no pin table"
  } else {
    set wrong {}
    if {[format %.2f [um [$die dx]]] ne $width || [format %.2f [um [$die dy]]] ne $height} {
      lappend wrong "outline $width x $height"
    }
    set signal_pins 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    foreach row $rows {
      lassign $row name direction layer x y
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        lappend wrong "$name missing"
        continue
      }
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      lassign [centre $box] box_x box_y
      set placed [list [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] \
        [format %.2f [um $box_x]] [format %.2f [um $box_y]]]
      if {$placed ne [list $direction $layer $x $y]} {
        lappend wrong "$name is $placed"
      }
    }
    result [expr {![llength $wrong] && [llength $rows] == $signal_pins}] pin_map \
      "[llength $rows] pins in [file tail $pin_map], $signal_pins signal pins in the layout, [llength $wrong] differ[first $wrong]"
  }
}

# REFERENCE PORTS AND STRAPS, TOP
if {$level eq "top"} {
  set handle [open $ports]
  set lines [split [read $handle] \n]
  close $handle
  set reference_die {}
  set expected_ports {}
  set expected_straps {}
  set problem ""
  set number 0
  set value {([-0-9.]+)}
  foreach line $lines {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp "^die $value $value $value $value\$" $line -> x0 y0 x1 y1]} {
      lappend reference_die [list [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
    } elseif {[regexp "^port (\\S+) (\\S+) $value $value $value $value\$" $line -> name layer x0 y0 x1 y1]} {
      lappend expected_ports "$name $layer [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]"
    } elseif {[regexp "^strap (\\S+) (\\S+) $value $value $value $value\$" $line -> name layer x0 y0 x1 y1]} {
      lappend expected_straps "$name $layer [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]"
    } elseif {$problem eq ""} {
      set problem "line $number cannot be read: $line"
    }
  }
  if {$problem eq "" && ([llength $reference_die] != 1 || ![llength $expected_ports] || ![llength $expected_straps])} {
    set problem "[llength $reference_die] die lines, [llength $expected_ports] ports, [llength $expected_straps] straps"
  }

  if {$problem ne ""} {
    foreach name {die ports straps} {
      result 0 $name "$ports: $problem"
    }
  } else {
    set found_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    lassign [lindex $reference_die 0] x0 y0 x1 y1
    result [expr {$found_die eq [lindex $reference_die 0]}] die \
      [format "%.3f %.3f %.3f %.3f um, %s gives %.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] \
        [um [$die xMax]] [um [$die yMax]] [file tail $ports] [um $x0] [um $y0] [um $x1] [um $y1]]
    compare_shapes ports [lsort $expected_ports] [pin_shapes $block]
    set found {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} {
            lappend found "[$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
          }
        }
      }
    }
    compare_shapes straps [lsort $expected_straps] [lsort $found]
  }
}

# CELLS BY KIND
# Spares are found by name. The clock tree is every buffer, inverter and delay
# cell reached from the clock port through such cells and the clock gates, and
# the nets on the way are the clock nets. Clock gates, lockup latches and the
# synthesised inverters count as logic.
set tie_outputs {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set clock_port clk
set clock_nets [dict create]
set clock_cells [dict create]
set bterm [$block findBTerm $clock_port]
set pending {}
if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
  set pending [list [$bterm getNet]]
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getIoType] ne "INPUT" || [string match spare_* [$inst getName]] \
      || ![regexp {^sg13g2_(buf|inv|dlygate|slgcp)} $master -> type]} {
      continue
    }
    if {$type ne "slgcp"} {
      dict set clock_cells [$inst getName] 1
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

set kinds {logic repair ties spares clock diodes}
foreach kind [concat $kinds fill] {
  set count($kind) 0
  set kind_area($kind) 0.0
}
set ties {}
set groups [dict create]
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^sg13g2_(fill|decap)} $master]} {
    set kind fill
  } elseif {[regexp {^spare_([0-9]+)_} $name -> index]} {
    set kind spares
    dict lappend groups $index $inst
  } elseif {[dict exists $tie_outputs $master]} {
    set kind ties
  } elseif {[string match sg13g2_antenna* $master]} {
    set kind diodes
  } elseif {[dict exists $clock_cells $name]} {
    set kind clock
  } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
    set kind repair
  } else {
    set kind logic
  }
  incr count($kind)
  set kind_area($kind) [expr {$kind_area($kind) + [area $inst]}]
  if {[dict exists $tie_outputs $master]} {
    lappend ties $inst
  }
  if {$kind ne "fill"} {
    lappend cells $inst
  }
}
set cell_area 0.0
foreach kind $kinds {
  set cell_area [expr {$cell_area + $kind_area($kind)}]
}

# TIES
set tie_area 0.0
set loads_max 0
set overloaded {}
set unloaded 0
set distance_max 0.0
set distance_worst ""
set far {}
set far_ties [dict create]
set names [dict create shared 0 lockup 0 spare 0 port 0]
set odd {}
foreach tie $ties {
  set name [$tie getName]
  set master [[$tie getMaster] getName]
  set tie_area [expr {$tie_area + [area $tie]}]
  set output [$tie findITerm [dict get $tie_outputs $master]]
  set net [$output getNet]
  set loads {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        lappend loads [list iterm $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads [list bterm $bterm]
    }
  }
  set load_count [llength $loads]
  set loads_max [expr {max($loads_max, $load_count)}]
  if {$load_count > $tie_load_limit} {
    lappend overloaded "$name ($load_count)"
  }
  if {!$load_count} {
    incr unloaded
  }

  # Shared ties carry the flow's names. Only the top's lockup latches keep a
  # tie of their own.
  if {[regexp {^tie_(high|low)_[0-9]+$} $name -> value]} {
    dict incr names shared
    if {$master ne [dict get {high sg13g2_tiehi low sg13g2_tielo} $value]} {
      lappend odd "$name is $master"
    }
  } elseif {$level eq "top" && [string match scan_lockup_tie_* $name]} {
    dict incr names lockup
    if {$load_count != 1} {
      lappend odd "$name has $load_count loads"
    }
  } elseif {[regexp {^spare_[0-9]+_tie$} $name]} {
    dict incr names spare
  } elseif {$net ne "NULL" && [llength [$net getBTerms]]} {
    dict incr names port
  } else {
    lappend odd $name
  }

  lassign [centre [$tie getBBox]] tie_x tie_y
  foreach entry $loads {
    lassign $entry type load
    if {$type eq "bterm"} {
      set bpins [$load getBPins]
      if {![llength $bpins]} {
        lappend far [list Inf "[$load getName] unplaced"]
        continue
      }
      lassign [centre [lindex [[lindex $bpins 0] getBoxes] 0]] x y
      set pin [$load getName]
    } elseif {[[[$load getInst] getMaster] isBlock]} {
      lassign [centre [$load getBBox]] x y
      set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
    } else {
      lassign [$load getAvgXY] placed x y
      set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
      if {!$placed} {
        lappend far [list Inf "$pin has no shape"]
        continue
      }
    }
    set distance [um [expr {abs($x - $tie_x) + abs($y - $tie_y)}]]
    if {$distance > $distance_max} {
      set distance_max $distance
      set distance_worst "$name to $pin"
    }
    if {$distance > $tie_distance_limit} {
      lappend far [list $distance [format "%s to %s %.1f um" $name $pin $distance]]
      dict set far_ties $name 1
    }
  }
}
result [expr {[llength $ties] > 0 && $tie_area <= $tie_area_limit}] tie_area \
  [format "%.1f um2 in %d tie cells, limit %g um2" $tie_area [llength $ties] $tie_area_limit]
result [expr {![llength $overloaded]}] tie_loads \
  "at most $loads_max loads on a tie, limit $tie_load_limit, [llength $overloaded] over[first $overloaded], $unloaded ties without a load"
set far [lmap entry [lsort -real -decreasing -index 0 $far] {lindex $entry 1}]
result [expr {![llength $far]}] tie_distance \
  [format "at most %.1f um from a tie to a load (%s), limit %g um, %d loads of %d ties over%s" \
    $distance_max $distance_worst $tie_distance_limit [llength $far] [dict size $far_ties] [first $far]]

# TIE CAPACITANCE
# Pin capacitance from the slow Liberty and the extracted wire scaled to the
# slow corner, as the tie's reach and load count were derived.
if {[catch {read_spef $parasitics} message]} {
  stop "$parasitics cannot be read: $message"
}
set capacitance_max 0.0
set capacitance_worst ""
set heavy {}
foreach tie $ties {
  set net [[$tie findITerm [expr {[[$tie getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
  if {$net eq "NULL"} {
    continue
  }
  sta::redirect_string_begin
  report_net -digits 6 [$net getName]
  set text [sta::redirect_string_end]
  if {![regexp {Pin capacitance: ([0-9.e+-]+)} $text -> pins] || ![regexp {Wire capacitance: ([0-9.e+-]+)} $text -> wire]} {
    stop "no capacitance reported for [$net getName]"
  }
  # A range (min-max over the library's pins) keeps its larger end.
  set pins [lindex [split $pins -] end]
  set wire [lindex [split $wire -] end]
  set total [expr {1000.0 * ($pins + $wire_scale * $wire)}]
  if {$total > $capacitance_max} {
    set capacitance_max $total
    set capacitance_worst [format "%s, %.1f fF of pins and %.1f fF of wire" [$net getName] [expr {1000.0 * $pins}] \
      [expr {1000.0 * $wire_scale * $wire}]]
  }
  if {$total > $tie_capacitance_limit} {
    lappend heavy [format "%s %.1f fF" [$net getName] $total]
  }
}
result [expr {$capacitance_max > 0 && ![llength $heavy]}] tie_capacitance \
  [format "at most %.1f fF on a tie net (%s), limit %g fF, %d over%s" $capacitance_max $capacitance_worst \
    $tie_capacitance_limit [llength $heavy] [first $heavy]]
result [expr {![llength $odd]}] tie_names \
  "[dict get $names shared] shared, [dict get $names lockup] lockup, [dict get $names spare] spare, [dict get $names port] on ports, [llength $odd] others[first $odd]"

# SPARE GROUPS
set mix {
  sg13g2_nand2_1 3
  sg13g2_nor2_1 2
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_inv_1 2
  sg13g2_buf_1 1
  sg13g2_buf_4 1
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_sdfrbpq_1 1
}
set spare_flop sg13g2_sdfrbpq_1
set complete {}
set incomplete {}
set in_use_groups {}
set used_wrong {}
set touch_wrong {}
set inputs_wrong {}
set outputs_wrong {}
set scan_wrong {}
set clock_wrong {}
set flops 0
foreach index [lsort -integer [dict keys $groups]] {
  set members [dict get $groups $index]
  set tie [$block findInst spare_${index}_tie]
  set found [dict create]
  foreach inst $members {
    if {$inst ne $tie} {
      dict incr found [[$inst getMaster] getName]
    }
  }
  set counts_match [expr {[dict size $found] == [dict size $mix]}]
  dict for {master number} $mix {
    if {![dict exists $found $master] || [dict get $found $master] != $number} {
      set counts_match 0
    }
  }
  set in_use 0
  foreach inst $members {
    if {[dict exists $used [$inst getName]]} {
      dict set used [$inst getName] 1
      set in_use 1
    }
  }
  if {$tie eq "NULL" || [[$tie getMaster] getName] ne "sg13g2_tielo" || !$counts_match} {
    lappend incomplete spare_$index
  } elseif {$in_use} {
    lappend in_use_groups spare_$index
  } else {
    lappend complete $index
  }
  if {$tie eq "NULL"} {
    lappend inputs_wrong "spare_$index has no tie"
    continue
  }
  set tie_net [[$tie findITerm [dict get $tie_outputs [[$tie getMaster] getName]]] getNet]

  # The tie's net holds the group's own inputs and nothing else.
  if {$tie_net eq "NULL"} {
    lappend inputs_wrong "spare_${index}_tie drives no net"
  } else {
    foreach iterm [$tie_net getITerms] {
      if {[lsearch -exact $members [$iterm getInst]] < 0} {
        lappend inputs_wrong "[[$iterm getInst] getName] on [$tie_net getName]"
      }
    }
    if {[llength [$tie_net getBTerms]]} {
      lappend inputs_wrong "[$tie_net getName] reaches a port"
    }
  }
  if {![$tie isDoNotTouch]} {
    lappend touch_wrong "[$tie getName] not dont_touch"
  }

  foreach inst $members {
    if {$inst eq $tie} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {$master eq $spare_flop} {
      incr flops
      if {[$inst isDoNotTouch]} {
        lappend touch_wrong "[$inst getName] is dont_touch"
      }
    } elseif {![$inst isDoNotTouch]} {
      lappend touch_wrong "[$inst getName] not dont_touch"
    }
    # A spare in use drives a net of the ECO from inputs off the tie, and a
    # flop in use is clocked from the tree.
    if {[dict exists $used [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] eq "OUTPUT" && ($net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2)} {
          lappend used_wrong "[$inst getName]/[[$iterm getMTerm] getName] drives nothing"
        }
      }
      if {$master eq $spare_flop} {
        foreach pin {SCD SCE} {
          set net [[$inst findITerm $pin] getNet]
          if {$net eq "NULL" || $net ne $tie_net} {
            lappend scan_wrong "[$inst getName]/$pin"
          }
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
          lappend clock_wrong "[$inst getName]/CLK in use off the clock tree"
        }
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {[$iterm getIoType] eq "OUTPUT"} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend outputs_wrong "$pin on [$net getName]"
        }
      } elseif {$net eq "NULL" || $net ne $tie_net} {
        lappend inputs_wrong "$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
    }

    # Tied scan pins keep the flop out of every chain, and a tied clock out of the tree.
    if {$master eq $spare_flop} {
      foreach pin {SCD SCE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || $net ne $tie_net} {
          lappend scan_wrong "[$inst getName]/$pin"
        }
      }
      set net [[$inst findITerm Q] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend scan_wrong "[$inst getName]/Q on [$net getName]"
      }
      set net [[$inst findITerm CLK] getNet]
      if {$net eq "NULL" || $net ne $tie_net || [$net getSigType] eq "CLOCK" || [dict exists $clock_nets [$net getName]]} {
        lappend clock_wrong "[$inst getName]/CLK on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
    }
  }
}
if {![dict size $groups]} {
  foreach name {spare_groups spare_dont_touch spare_inputs spare_outputs spare_scan spare_clock} {
    result 0 $name "no spare groups"
  }
} else {
  result [expr {![llength $incomplete]}] spare_groups \
    "[llength $complete] complete groups, [llength $in_use_groups] in use[first $in_use_groups], [llength $incomplete] incomplete[first $incomplete]"
  if {[dict size $used]} {
    dict for {name found} $used {
      if {!$found} {
        lappend used_wrong "$name is not a spare"
      }
    }
    result [expr {![llength $used_wrong]}] spare_used \
      "[dict size $used] spares listed in use, [llength $used_wrong] wrong[first $used_wrong]"
  }
  result [expr {![llength $touch_wrong]}] spare_dont_touch \
    "gates and ties dont_touch, flops free, [llength $touch_wrong] otherwise[first $touch_wrong]"
  result [expr {![llength $inputs_wrong]}] spare_inputs \
    "[llength $inputs_wrong] inputs or tie nets off their group's tie[first $inputs_wrong]"
  result [expr {![llength $outputs_wrong]}] spare_outputs \
    "[llength $outputs_wrong] outputs on a net with other pins[first $outputs_wrong]"
  result [expr {$flops > 0 && ![llength $scan_wrong]}] spare_scan \
    "$flops spare flops, [llength $scan_wrong] with a scan pin off the tie or Q in use[first $scan_wrong]"
  result [expr {$flops > 0 && ![llength $clock_wrong]}] spare_clock \
    "[dict size $clock_nets] clock nets, [llength $clock_wrong] spare flop clocks off the tie or on a clock net[first $clock_wrong]"
}

# SPARE SHARE
# Spare cells and their ties over every standard cell but fill and decap:
# logic, buffers, ties, clock tree and antenna diodes all count.
set share [expr {$cell_area > 0 ? 100.0 * $kind_area(spares) / $cell_area : 0.0}]
result [expr {$share >= $spare_share_min && $share <= $spare_share_max}] spare_share \
  [format "%.2f%% (%.1f of %.1f um2 of standard cells, fill and decap not counted), limits %g%% to %g%%" \
    $share $kind_area(spares) $cell_area $spare_share_min $spare_share_max]

# SPARE REACH
set centres {}
foreach index $complete {
  set sum_x 0
  set sum_y 0
  set members [dict get $groups $index]
  foreach inst $members {
    lassign [centre [$inst getBBox]] x y
    incr sum_x $x
    incr sum_y $y
  }
  lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
if {![llength $centres]} {
  result 0 spare_reach "no complete spare group"
} else {
  set limit [to_dbu $spare_reach_limit]
  set reach_max 0
  set reach_worst ""
  set beyond {}
  foreach inst $cells {
    lassign [centre [$inst getBBox]] x y
    set best -1
    foreach point $centres {
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$best < 0 || $distance < $best} {
        set best $distance
      }
    }
    if {$best > $reach_max} {
      set reach_max $best
      set reach_worst [$inst getName]
    }
    if {$best > $limit} {
      lappend beyond [$inst getName]
    }
  }
  set detail [format "%d cells, at most %.1f um from a complete group's centre (%s), limit %g um, %d beyond%s" \
    [llength $cells] [um $reach_max] $reach_worst $spare_reach_limit [llength $beyond] [first $beyond]]

  # The reach limit holds for a released layout. After a metal-only change
  # the groups in use are no longer complete, and the reach of the rest is a
  # figure of the change, not a fault of it.
  if {[dict size $used]} {
    puts "FIGURE spare_reach: $detail, with [llength $in_use_groups] group in use left out"
  } else {
    result [expr {![llength $beyond]}] spare_reach $detail
  }
}

# CELL COUNTS
set labels {
  logic "logic"
  repair "buffers and repair"
  ties "ties"
  spares "spares"
  clock "clock tree"
  diodes "antenna diodes"
}
foreach kind $kinds {
  puts [format "cells %-19s %6d cells %11.1f um2" "[dict get $labels $kind]:" $count($kind) $kind_area($kind)]
}
puts [format "cells %-19s %6d cells %11.1f um2" "placed:" [llength $cells] $cell_area]
puts [format "cells %-19s %6d cells %11.1f um2 (not counted)" "fill and decap:" $count(fill) $kind_area(fill)]

if {$failures} {
  puts "CHECK FAIL ($failures failed)"
  exit 1
}
puts "CHECK PASS"
