# SPARE CELL GROUPS
# One group per lattice point where standard cells are, on a checkerboard
# lattice of the given pitch (points at (i p, j p) with i + j even), whose
# diamonds of radius p cover the plane. A group goes to the lattice point when
# that lies in a free row, else beside the cell of its diamond nearest to it.
# Cells further than the radius from every group then get a group of their
# own, nearest first, until none is left.
# Every input of a group is tied to the group's own tie cell and every output
# is left open. Gates and ties are dont_touch. The scan flops stay free,
# because a dont_touch flop stops the tree builder, and their clock, reset and
# scan pins are tied like the rest, so they are neither sinks nor on a chain.
set ::spare_mix {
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

# Creates group index with its cells side by side in rows of about 30 um,
# fixed at the nearest legal spot to the point that no macro, blockage or
# fixed cell holds. The cells there are moved aside by the next legalisation.
proc spare_group {block index x y} {
  set db [ord::get_db]
  set row_width [ord::microns_to_dbu 30.0]
  set prefix spare_$index
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tie]
  set net [odb::dbNet_create $block ${prefix}_tie_net]
  [$tie findITerm L_LO] connect $net
  set cells [list $tie]
  dict for {master count} $::spare_mix {
    set kind [regsub {^sg13g2_} $master ""]
    for {set k 0} {$k < $count} {incr k} {
      set cell [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$k]
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      lappend cells $cell
    }
  }

  # ROWS
  # Rows of about 30 um, or narrower and taller where that stands nearer the
  # point, as in the channels beside the macros.
  set best {}
  foreach microns {30.0 20.0 17.0} {
    set row_width [ord::microns_to_dbu $microns]
    set layout {}
    set cursor 0
    set row 0
    foreach cell $cells {
      set width [[$cell getMaster] getWidth]
      if {$cursor > 0 && $cursor + $width > $row_width} {
        set cursor 0
        incr row
      }
      lappend layout [list $cell $cursor $row]
      set cursor [expr {$cursor + $width}]
    }
    set spot [rows_place $x $y $row_width [expr {$row + 1}] 40 0]
    if {$spot eq {}} {
      continue
    }
    set centre_x [expr {[lindex $spot 0] + $row_width / 2}]
    set centre_y [expr {[lindex $spot 1] + ($row + 1) * $::rows_height / 2}]
    set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0] - [ord::microns_to_dbu 10.0]} {
      set best [list $distance $row_width $row $layout]
    }
  }
  if {$best eq {}} {
    error "spares: no room for group $index near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
  }
  lassign $best distance row_width row layout
  set spot [rows_place $x $y $row_width [expr {$row + 1}] 40]
  lassign $spot x0 y0 orients
  foreach entry $layout {
    lassign $entry cell offset row
    $cell setOrient [lindex $orients $row]
    $cell setLocation [expr {$x0 + $offset}] [expr {$y0 + $row * $::rows_height}]
    $cell setPlacementStatus FIRM
    if {![string match *sdfrbpq* [[$cell getMaster] getName]]} {
      lappend ::spare_held $cell
    }
  }
  lappend ::spare_held $net
  return [list [expr {$x0 + $row_width / 2}] [expr {$y0 + ($row + 1) * $::rows_height / 2}]]
}

# A point is free when it lies in a row, with room for a group to its east,
# and clear of every macro by 15 um.
proc spare_free_point {rows macros x y} {
  set margin [ord::microns_to_dbu 30.0]
  set inside 0
  foreach box $rows {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min && $x < $x_max - $margin && $y >= $y_min && $y < $y_max} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return 0
  }
  foreach box $macros {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
      return 0
    }
  }
  return 1
}

proc insert_spares {block pitch radius} {
  rows_load $block fixed
  set step [ord::microns_to_dbu $pitch]
  set limit [ord::microns_to_dbu $radius]
  set core [$block getCoreArea]

  # STANDARD CELLS AND MACROS
  set halo [ord::microns_to_dbu 15.0]
  set points {}
  set macros {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {![string match spare_* [$inst getName]]} {
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # LATTICE
  set lattice [dict create]
  foreach point $points {
    lassign $point x y
    set u [expr {$x + $y}]
    set v [expr {$x - $y}]
    # Nearest lattice point in the rotated frame, where the lattice is square.
    set i_plus_j [expr {2 * round($u / (2.0 * $step))}]
    set i_minus_j [expr {2 * round($v / (2.0 * $step))}]
    set i [expr {($i_plus_j + $i_minus_j) / 2}]
    set j [expr {($i_plus_j - $i_minus_j) / 2}]
    set distance [expr {abs($x - $i * $step) + abs($y - $j * $step)}]
    set key "$i $j"
    if {![dict exists $lattice $key] || $distance < [lindex [dict get $lattice $key] 0]} {
      dict set lattice $key [list $distance $x $y]
    }
  }

  set ::spare_held {}
  set groups {}
  set index 0
  foreach key [lsort -dictionary [dict keys $lattice]] {
    lassign $key i j
    set x [expr {$i * $step}]
    set y [expr {$j * $step}]
    if {![spare_free_point $rows $macros $x $y]} {
      lassign [dict get $lattice $key] distance x y
    }
    lappend groups [spare_group $block $index $x $y]
    incr index
  }
  set on_lattice $index

  # UNCOVERED CELLS
  set nearest {}
  foreach point $points {
    lassign $point x y
    set best -1
    foreach group $groups {
      set distance [expr {abs($x - [lindex $group 0]) + abs($y - [lindex $group 1])}]
      if {$best < 0 || $distance < $best} {
        set best $distance
      }
    }
    lappend nearest $best
  }
  while 1 {
    set worst [tcl::mathfunc::max {*}$nearest]
    if {$worst <= $limit} {
      break
    }
    set point [lindex $points [lsearch -exact -integer $nearest $worst]]
    set group [spare_group $block $index {*}$point]
    set reach [expr {abs([lindex $point 0] - [lindex $group 0]) + abs([lindex $point 1] - [lindex $group 1])}]
    if {$reach > $limit} {
      error [format "spares: group %d stands %.1f um from the cell at %.1f %.1f um that it was added for" $index \
        [ord::dbu_to_microns $reach] [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]]
    }
    lappend groups $group
    incr index
    lassign $group group_x group_y
    set updated {}
    foreach point $points best $nearest {
      set distance [expr {abs([lindex $point 0] - $group_x) + abs([lindex $point 1] - $group_y)}]
      lappend updated [expr {min($best, $distance)}]
    }
    set nearest $updated
  }
  # Supply pins first, since global_connect skips dont_touch cells.
  global_connect
  foreach object $::spare_held {
    $object setDoNotTouch 1
  }
  puts [format "spares: %d groups (%d on the lattice of %.0f um), farthest cell %.1f um from a group" \
    $index $on_lattice $pitch [ord::dbu_to_microns $worst]]
  return $index
}

# Groups for the cells that later stages add out of reach of every group (the
# clock tree's leaves and the repeaters of the routing repair), nearest first,
# on the legalised placement.
proc cover_spares {block radius} {
  rows_load $block fixed
  set limit [ord::microns_to_dbu $radius]
  set ::spare_held {}
  set members [dict create]
  set points {}
  set next 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
      dict lappend members $index $centre
      set next [expr {max($next, $index + 1)}]
    } elseif {![[$inst getMaster] isBlock] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
      lappend points $centre
    }
  }
  set groups {}
  dict for {index centres} $members {
    set xs [lmap centre $centres {lindex $centre 0}]
    set ys [lmap centre $centres {lindex $centre 1}]
    lappend groups [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }

  set nearest {}
  foreach point $points {
    lassign $point x y
    set best -1
    foreach group $groups {
      set distance [expr {abs($x - [lindex $group 0]) + abs($y - [lindex $group 1])}]
      if {$best < 0 || $distance < $best} {
        set best $distance
      }
    }
    lappend nearest $best
  }
  set added 0
  while 1 {
    set worst [tcl::mathfunc::max {*}$nearest]
    if {$worst <= $limit} {
      break
    }
    set point [lindex $points [lsearch -exact -integer $nearest $worst]]
    set group [spare_group $block $next {*}$point]
    set reach [expr {abs([lindex $point 0] - [lindex $group 0]) + abs([lindex $point 1] - [lindex $group 1])}]
    if {$reach > $limit} {
      error [format "spares: group %d stands %.1f um from the cell at %.1f %.1f um that it was added for" $next \
        [ord::dbu_to_microns $reach] [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]]
    }
    incr next
    incr added
    lassign $group group_x group_y
    set updated {}
    foreach point $points best $nearest {
      set distance [expr {abs([lindex $point 0] - $group_x) + abs([lindex $point 1] - $group_y)}]
      lappend updated [expr {min($best, $distance)}]
    }
    set nearest $updated
  }

  # Supply pins first, since global_connect skips dont_touch cells.
  global_connect
  foreach object $::spare_held {
    $object setDoNotTouch 1
  }
  puts [format "spares: %d groups added for cells out of reach, farthest cell %.1f um from a group" \
    $added [ord::dbu_to_microns $worst]]
  return $added
}
