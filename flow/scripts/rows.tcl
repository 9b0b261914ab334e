# ROW OCCUPANCY
# Free stretches of every row, from the placed cells (or only the fixed ones
# and the macros), and the placement blockages, so that cells placed by script
# land on legal sites. Soft blockages only steer the placer and are left out.
proc rows_load {block which} {
  array unset ::rows_free
  array unset ::rows_orient
  set rows [$block getRows]
  set first [lindex $rows 0]
  set ::rows_height [[$first getSite] getHeight]
  set ::rows_site [[$first getSite] getWidth]
  set ::rows_base [[$first getBBox] yMin]
  set segments [dict create]
  foreach row $rows {
    set box [$row getBBox]
    set ::rows_base [expr {min($::rows_base, [$box yMin])}]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    set ::rows_orient([$box yMin]) [$row getOrient]
  }

  set taken [dict create]
  set boxes {}
  foreach inst [$block getInsts] {
    set fixed [expr {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    if {[$inst isPlaced] && ($which eq "all" || $fixed)} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    set y [expr {$::rows_base + (($y_min - $::rows_base) / $::rows_height) * $::rows_height}]
    for {} {$y < $y_max} {incr y $::rows_height} {
      dict lappend taken $y [list $x_min $x_max]
    }
  }

  dict for {y spans} $segments {
    set busy [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    set free {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span start end
      set cursor $start
      foreach interval $busy {
        lassign $interval a b
        if {$b <= $cursor || $a >= $end} {
          continue
        }
        if {$a > $cursor} {
          lappend free [list $cursor $a $start]
        }
        set cursor [expr {max($cursor, $b)}]
      }
      if {$cursor < $end} {
        lappend free [list $cursor $end $start]
      }
    }
    set ::rows_free($y) $free
  }
}

# Nearest free stretch of the given width to a point, in count rows stacked
# from a row within reach rows of it. Returns x, y and the rows' orientations,
# and takes the stretches unless take is 0.
proc rows_place {x y width count reach {take 1}} {
  set centre_row [expr {$::rows_base + (($y - $::rows_base) / $::rows_height) * $::rows_height}]
  set best {}
  for {set k [expr {-$reach}]} {$k <= $reach} {incr k} {
    set row_y [expr {$centre_row + $k * $::rows_height}]
    if {![info exists ::rows_free($row_y)]} {
      continue
    }
    foreach gap $::rows_free($row_y) {
      lassign $gap a b origin
      if {$b - $a < $width} {
        continue
      }
      set left [expr {min(max($x - $width / 2, $a), $b - $width)}]
      set left [expr {$origin + (($left - $origin) / $::rows_site) * $::rows_site}]
      if {$left < $a} {
        incr left $::rows_site
      }
      if {$left + $width > $b} {
        continue
      }
      set stacked 1
      for {set j 1} {$j < $count} {incr j} {
        set above [expr {$row_y + $j * $::rows_height}]
        set fits 0
        if {[info exists ::rows_free($above)]} {
          foreach other $::rows_free($above) {
            if {[lindex $other 0] <= $left && [lindex $other 1] >= $left + $width} {
              set fits 1
              break
            }
          }
        }
        if {!$fits} {
          set stacked 0
          break
        }
      }
      if {!$stacked} {
        continue
      }
      set cost [expr {abs($left + $width / 2 - $x) + abs($row_y + $count * $::rows_height / 2 - $y)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $left $row_y]
      }
    }
  }
  if {$best eq {}} {
    return {}
  }
  lassign $best cost left row_y
  set orients {}
  for {set j 0} {$j < $count} {incr j} {
    set above [expr {$row_y + $j * $::rows_height}]
    if {$take} {
      rows_take $above $left [expr {$left + $width}]
    }
    lappend orients $::rows_orient($above)
  }
  return [list $left $row_y $orients]
}

proc rows_take {y start end} {
  set free {}
  foreach gap $::rows_free($y) {
    lassign $gap a b origin
    if {$b <= $start || $a >= $end} {
      lappend free $gap
      continue
    }
    if {$a < $start} {
      lappend free [list $a $start $origin]
    }
    if {$b > $end} {
      lappend free [list $end $b $origin]
    }
  }
  set ::rows_free($y) $free
}
