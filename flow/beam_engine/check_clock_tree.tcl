source [file join [file dirname [info script]] common.tcl]

# CLOCK BUFFER PLACEMENT
# Each buffer and inverter of the tree is measured from its centre to the box
# of the pins that it drives (Manhattan distance, 0 inside). Legalisation can
# push a tree cell far from its sinks, which the tree's own figures do not
# show. A cell farther than max_distance_um, or over a macro, is an error.
proc check_clock_buffers {max_distance_um} {
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "check_clock_buffers: no database loaded"
  }

  # Partition pins sit 0.4 um inside the partition edge that faces the spine,
  # so a sink within 1 um of the spine counts as in it.
  set geometry [floorplan_geometry]
  set spine_box [list \
    [ord::microns_to_dbu [lindex [dict get $geometry column_x] 0]] \
    [ord::microns_to_dbu [lindex [dict get $geometry spine_y] 0]] \
    [ord::microns_to_dbu [expr {[lindex [dict get $geometry column_x] 1] + [dict get $geometry partition_width]}]] \
    [ord::microns_to_dbu [lindex [dict get $geometry spine_y] 1]]]
  set margin [ord::microns_to_dbu 1.0]

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }

  # Tree cells
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set output "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    set name [$inst getName]
    if {[string match clkbuf_* $name] || [string match clkload* $name] \
      || ([regexp {^sg13g2_(buf|inv|dlygate[0-9a-z]+)_[0-9]+$} [$master getName]] && $output ne "NULL" \
      && [$output getSigType] eq "CLOCK")} {
      lappend cells [list $inst $output]
    }
  }
  if {![llength $cells]} {
    error "check_clock_buffers: no clock tree cell found, the tree is not built"
  }

  set measured {}
  set unloaded 0
  foreach cell $cells {
    lassign $cell inst net
    set sinks {}
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          set box [[$iterm getInst] getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend sinks [list $x $y]
      }
    }
    # The tree's dummy loads drive nothing.
    if {![llength $sinks]} {
      incr unloaded
      continue
    }

    set box [$inst getBBox]
    set cell_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set cell_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set distance [ord::dbu_to_microns [expr {max($x0 - $cell_x, 0, $cell_x - $x1) + max($y0 - $cell_y, 0, $cell_y - $y1)}]]

    set over_macro 0
    foreach macro $macros {
      if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] \
        && [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
        set over_macro 1
      }
    }
    lassign $spine_box spine_x0 spine_y0 spine_x1 spine_y1
    set spine_only 0
    if {$cell_x > $spine_x0 && $cell_x < $spine_x1 && $cell_y > $spine_y0 && $cell_y < $spine_y1} {
      set spine_only 1
      foreach sink $sinks {
        lassign $sink x y
        if {$x > $spine_x0 - $margin && $x < $spine_x1 + $margin && $y > $spine_y0 - $margin && $y < $spine_y1 + $margin} {
          set spine_only 0
        }
      }
    }
    set notes {}
    if {$distance > $max_distance_um} {
      lappend notes "too far"
    }
    if {$over_macro} {
      lappend notes "over a macro"
    }
    if {$spine_only} {
      lappend notes "in the spine, no sink there"
    }
    lappend measured [list $distance [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $cell_x] \
      [ord::dbu_to_microns $cell_y] [llength $sinks] [ord::dbu_to_microns [expr {$x1 - $x0}]] \
      [ord::dbu_to_microns [expr {$y1 - $y0}]] [expr {$distance > $max_distance_um || $over_macro}] $notes]
  }
  if {![llength $measured]} {
    error "check_clock_buffers: no clock tree cell drives a pin"
  }
  set measured [lsort -real -decreasing -index 0 $measured]

  # Distribution
  set count [llength $measured]
  set distances [lsort -real [lmap row $measured {lindex $row 0}]]
  set line [format "check_clock_buffers: %d tree cells with sinks, %d without; distance to the sink box (um):" \
    $count $unloaded]
  foreach {label fraction} {median 0.5 p90 0.9 p99 0.99} {
    append line [format " %s %.1f," $label [lindex $distances [expr {int(floor($fraction * ($count - 1)))}]]]
  }
  append line [format " max %.1f" [lindex $distances end]]
  puts $line
  set line "check_clock_buffers: cells by distance (um):"
  set bins {0 10 25 50 100 200 300 500 1000}
  foreach low $bins high [concat [lrange $bins 1 end] {{}}] {
    set inside 0
    foreach distance $distances {
      if {$distance >= $low && ($high eq "" || $distance < $high)} {
        incr inside
      }
    }
    append line [expr {$high eq "" ? " $low+ $inside" : " $low-$high $inside,"}]
  }
  puts $line

  # The worst ten, then every other failure and spine mark.
  set failures [lsearch -all -inline -index 8 $measured 1]
  set shown [lrange $measured 0 9]
  foreach row $measured {
    if {([lindex $row 8] || [llength [lindex $row 9]]) && $row ni $shown} {
      lappend shown $row
    }
  }
  puts [format "check_clock_buffers: %-40s %-14s %8s %8s %5s %11s %8s  %s" \
    cell master x_um y_um sinks sink_box_um distance notes]
  foreach row $shown {
    lassign $row distance name master x y sinks width height failed notes
    puts [format "check_clock_buffers: %-40s %-14s %8.2f %8.2f %5d %11s %8.1f  %s" \
      $name $master $x $y $sinks [format "%.0fx%.0f" $width $height] $distance [join $notes ", "]]
  }

  if {[llength $failures]} {
    error [format "check_clock_buffers: FAIL, %d of %d tree cells more than %.1f um from their sinks or over a macro: %s" \
      [llength $failures] $count $max_distance_um [join [lmap row [lrange $failures 0 9] {lindex $row 1}] {, }]]
  }
  puts [format "check_clock_buffers: PASS, %d tree cells within %.1f um of their sinks" $count $max_distance_um]
}

# STANDALONE RUN
# For the bad case (CLOCK_CHECK_DISPLACE), the first tree cell whose sinks all
# lie in the west strip is moved into the spine of the east column, and the
# check must name it. Nothing is saved.
if {[info exists ::env(CLOCK_CHECK_DB)]} {
  if {![file isfile $::env(CLOCK_CHECK_DB)]} {
    error "check_clock_buffers: no file $::env(CLOCK_CHECK_DB)"
  }
  read_db $::env(CLOCK_CHECK_DB)
  if {[info exists ::env(CLOCK_CHECK_DISPLACE)]} {
    set geometry [floorplan_geometry]
    set west_end [ord::microns_to_dbu [lindex [dict get $geometry column_x] 0]]
    set moved ""
    foreach inst [lsort -command compare_names [[ord::get_db_block] getInsts]] {
      set output [$inst findITerm X]
      if {![string match clkbuf_* [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set west 0
      set other 0
      foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$found && $x < $west_end} {
          incr west
        } else {
          incr other
        }
      }
      if {$west && !$other} {
        set moved $inst
        break
      }
    }
    if {$moved eq ""} {
      error "check_clock_buffers: no tree cell with all its sinks in the west strip to move"
    }
    set x [expr {[lindex [dict get $geometry column_x] 1] + [dict get $geometry partition_width] / 2}]
    set y [expr {([lindex [dict get $geometry spine_y] 0] + [lindex [dict get $geometry spine_y] 1]) / 2}]
    $moved setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    puts [format "check_clock_buffers: moved %s to %.2f %.2f um" [$moved getName] $x $y]
  }
  check_clock_buffers $::env(CLOCK_CHECK_LIMIT)
}
