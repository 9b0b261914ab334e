# SHARED TIE CELLS
# Every load of the synthesised tie cells is gathered by kind and cut into
# clusters of at most max_loads pins, each inside a diamond of the given
# Manhattan radius. A new tie stands at the centre of its diamond, so no load
# is further than the radius from it before legalisation. Distances are taken
# in the rotated frame u = x + y, v = x - y, where a Manhattan diamond is a
# square: the loads are cut into columns of width 2r in u, and each column is
# walked in v, starting a new cluster at max_loads pins or at 2r.
# Every load ends within the limit of its tie's placed centre.
# Tie cells whose names match one of the keep patterns stay as they are (the
# top's lockup latches move with their ties later, and spare groups have their
# own), as do ties on a port.
proc cluster_ties {block max_loads radius limit macro_limit keep} {
  set db [ord::get_db]
  set tie_masters {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
  set span [ord::microns_to_dbu [expr {2.0 * $radius}]]
  set loads [dict create]
  set macro_loads [dict create]
  set removed 0
  set kept 0

  # OLD TIES
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $tie_masters $master]} {
      continue
    }
    set output [$inst findITerm [dict get $tie_masters $master]]
    set net [$output getNet]
    set skip 0
    foreach pattern $keep {
      if {[string match $pattern [$inst getName]]} {
        set skip 1
      }
    }
    if {$skip || ($net ne "NULL" && [llength [$net getBTerms]])} {
      incr kept
      continue
    }
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {$iterm eq $output} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          error "cluster_ties: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no placed shape"
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
          dict lappend macro_loads "$master [[$iterm getInst] getName]" [list $x $y $iterm]
        } else {
          dict lappend loads $master [list [expr {$x + $y}] [expr {$x - $y}] $iterm]
        }
        $iterm disconnect
      }
      $output disconnect
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr removed
  }

  # CLUSTERS
  set work {}
  dict for {master entries} $loads {
    set columns [dict create]
    set u_min [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 0}]]
    foreach entry $entries {
      dict lappend columns [expr {([lindex $entry 0] - $u_min) / $span}] $entry
    }
    foreach column [lsort -integer [dict keys $columns]] {
      set members [lsort -integer -index 1 [dict get $columns $column]]
      set count [llength $members]
      set first 0
      while {$first < $count} {
        set last $first
        set v_start [lindex $members $first 1]
        while {$last + 1 < $count && $last + 1 - $first < $max_loads
               && [lindex $members [expr {$last + 1}] 1] - $v_start <= $span} {
          incr last
        }
        lappend work [list $master [lrange $members $first $last]]
        set first [expr {$last + 1}]
      }
    }
  }

  # PLACEMENT
  # Each tie is fixed on the site nearest the centre of its diamond that no
  # macro, blockage or fixed cell holds, and the next legalisation moves the
  # cells it lands on. Loads that this leaves beyond the limit (beside a
  # macro's halo) join the nearest placed tie of their kind that has room and
  # reaches them, or else are clustered again in a later round.
  rows_load $block fixed
  set limit_dbu [ord::microns_to_dbu $limit]
  set placed [macro_ties $macro_loads $max_loads $macro_limit]
  set rounds 0
  while {[llength $work]} {
    if {[incr rounds] > 10} {
      set names [lmap item [lrange $work 0 4] {
        set entry [lindex $item 1 0]
        format "%s/%s at %.1f %.1f" [[[lindex $entry 2] getInst] getName] [[[lindex $entry 2] getMTerm] getName] \
          [ord::dbu_to_microns [expr {([lindex $entry 0] + [lindex $entry 1]) / 2}]] \
          [ord::dbu_to_microns [expr {([lindex $entry 0] - [lindex $entry 1]) / 2}]]
      }]
      error "cluster_ties: [llength $work] clusters still unplaced after 10 rounds: [join $names {, }]"
    }
    set orphans [dict create]
    foreach item $work {
      lassign $item master cluster
      set us [lmap entry $cluster {lindex $entry 0}]
      set vs [lmap entry $cluster {lindex $entry 1}]
      set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2}]
      set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2}]
      set width [[$db findMaster $master] getWidth]
      set height [[$db findMaster $master] getHeight]
      set spot [rows_place [expr {($u + $v) / 2}] [expr {($u - $v) / 2}] $width 1 10]
      if {$spot eq {}} {
        error "cluster_ties: no free site within 10 rows of a cluster of [llength $cluster] loads"
      }
      lassign $spot x y orients
      set centre_x [expr {$x + $width / 2}]
      set centre_y [expr {$y + $height / 2}]
      set kept_loads {}
      foreach entry $cluster {
        lassign $entry load_u load_v
        if {abs(($load_u + $load_v) / 2 - $centre_x) + abs(($load_u - $load_v) / 2 - $centre_y) > $limit_dbu} {
          dict lappend orphans $master $entry
        } else {
          lappend kept_loads $entry
        }
      }
      if {[llength $kept_loads]} {
        lappend placed [list $master $centre_x $centre_y [lindex $orients 0] $x $y $kept_loads 0]
      }
    }

    set work {}
    dict for {master entries} $orphans {
      set left {}
      foreach entry $entries {
        lassign $entry load_u load_v
        set load_x [expr {($load_u + $load_v) / 2}]
        set load_y [expr {($load_u - $load_v) / 2}]
        set best -1
        set best_distance 0
        set index 0
        foreach tie $placed {
          lassign $tie tie_master centre_x centre_y
          set distance [expr {abs($load_x - $centre_x) + abs($load_y - $centre_y)}]
          if {$tie_master eq $master && [llength [lindex $tie 6]] < $max_loads && $distance <= $limit_dbu
              && ![lindex $tie 7]
              && ($best < 0 || $distance < $best_distance)} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        if {$best >= 0} {
          lset placed $best 6 [linsert [lindex $placed $best 6] end $entry]
        } else {
          lappend left $entry
        }
      }
      foreach entry $left {
        lappend work [list $master [list $entry]]
      }
    }
    # Loads left without a tie are clustered again among themselves, in
    # diamonds that halve each round.
    set reach [expr {[ord::microns_to_dbu $radius] >> ($rounds - 1)}]
    if {[llength $work] > 1} {
      set regrouped [dict create]
      foreach item $work {
        dict lappend regrouped [lindex $item 0] [lindex $item 1 0]
      }
      set work {}
      dict for {master entries} $regrouped {
        while {[llength $entries]} {
          set seed [lindex $entries 0]
          set group {}
          set rest {}
          foreach entry $entries {
            if {[llength $group] < $max_loads && abs([lindex $entry 0] - [lindex $seed 0]) <= $reach
                && abs([lindex $entry 1] - [lindex $seed 1]) <= $reach} {
              lappend group $entry
            } else {
              lappend rest $entry
            }
          }
          lappend work [list $master $group]
          set entries $rest
        }
      }
    }
  }

  # MERGE
  # A tie with few loads gives them up where every one of them reaches another
  # tie of its kind with room, the least loaded ties first.
  set order [lsort -integer -index 1 [lmap tie $placed index [lsearch -all $placed *] {list $index [llength [lindex $tie 6]]}]]
  set merged 0
  foreach pair $order {
    set index [lindex $pair 0]
    set tie [lindex $placed $index]
    lassign $tie master centre_x centre_y orient x y cluster fixed_ends
    if {$fixed_ends || [llength $cluster] > $max_loads / 2} {
      continue
    }
    set moves {}
    set room [dict create]
    foreach entry $cluster {
      lassign $entry load_u load_v
      set load_x [expr {($load_u + $load_v) / 2}]
      set load_y [expr {($load_u - $load_v) / 2}]
      set best -1
      set other 0
      foreach candidate $placed {
        lassign $candidate other_master other_x other_y - - - other_cluster other_fixed
        set used [expr {[llength $other_cluster] + ([dict exists $room $other] ? [dict get $room $other] : 0)}]
        set distance [expr {abs($load_x - $other_x) + abs($load_y - $other_y)}]
        if {$other != $index && !$other_fixed && $other_master eq $master && [llength $other_cluster]
            && $used < $max_loads && $distance <= $limit_dbu && ($best < 0 || $distance < $best_distance)} {
          set best $other
          set best_distance $distance
        }
        incr other
      }
      if {$best < 0} {
        set moves {}
        break
      }
      dict incr room $best
      lappend moves [list $best $entry]
    }
    if {![llength $moves]} {
      continue
    }
    foreach move $moves {
      lassign $move target entry
      lset placed $target 6 [linsert [lindex $placed $target 6] end $entry]
    }
    lset placed $index 6 {}
    incr merged
  }
  set placed [lsearch -all -inline -not -index 6 $placed {}]

  # TIE CELLS
  set held {}
  set created 0
  set load_count 0
  foreach tie $placed {
    lassign $tie master centre_x centre_y orient x y cluster
    set name [string map {sg13g2_tiehi tie_high sg13g2_tielo tie_low} $master]_$created
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm [dict get $tie_masters $master]] connect $net
    foreach entry $cluster {
      [lindex $entry 2] connect $net
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr created
    incr load_count [llength $cluster]
  }

  # The supply pins are joined before the ties are made dont_touch, since
  # global_connect skips dont_touch cells.
  global_connect
  foreach tie $held {
    $tie setDoNotTouch 1
    [[$tie findITerm [dict get $tie_masters [[$tie getMaster] getName]]] getNet] setDoNotTouch 1
  }
  puts [format "ties: %d tie cells replaced by %d shared ones for %d loads (at most %d loads within %.1f um of a cluster's centre and %.1f um of its tie, %d rounds, %d merged), %d kept" \
    $removed $created $load_count $max_loads $radius $limit $rounds $merged $kept]
  return $created
}

# Macro pins sit on the macro's edge, with the halo between them and the
# nearest row, so their ties are laid along each macro's pin row: a window of
# pins grows along the row while the tie's site, at the window's middle in the
# nearest free row, still reaches every pin within the limit. Both ends are
# fixed, so the limit can be the rule's own.
proc macro_ties {macro_loads max_loads limit} {
  set limit_dbu [ord::microns_to_dbu $limit]
  set width [[[ord::get_db] findMaster sg13g2_tiehi] getWidth]
  set height [[[ord::get_db] findMaster sg13g2_tiehi] getHeight]
  set placed {}
  dict for {key entries} $macro_loads {
    set master [lindex $key 0]
    set xs [lmap entry $entries {lindex $entry 0}]
    set ys [lmap entry $entries {lindex $entry 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set pins [lsort -integer -index $axis $entries]
    set count [llength $pins]
    set first 0
    while {$first < $count} {
      set best {}
      for {set last $first} {$last < $count && $last - $first < $max_loads} {incr last} {
        set window [lrange $pins $first $last]
        set x [expr {([tcl::mathfunc::min {*}[lmap pin $window {lindex $pin 0}]] + [tcl::mathfunc::max {*}[lmap pin $window {lindex $pin 0}]]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}[lmap pin $window {lindex $pin 1}]] + [tcl::mathfunc::max {*}[lmap pin $window {lindex $pin 1}]]) / 2}]
        set spot [rows_place $x $y $width 1 10 0]
        if {$spot eq {}} {
          break
        }
        lassign $spot tie_x tie_y orients
        set centre_x [expr {$tie_x + $width / 2}]
        set centre_y [expr {$tie_y + $height / 2}]
        set farthest 0
        foreach pin $window {
          set farthest [expr {max($farthest, abs([lindex $pin 0] - $centre_x) + abs([lindex $pin 1] - $centre_y))}]
        }
        if {$farthest > $limit_dbu} {
          break
        }
        set best [list $last $x $y]
      }
      if {$best eq {}} {
        error "macro_ties: no site within $limit um of [[[lindex $pins $first 2] getInst] getName]/[[[lindex $pins $first 2] getMTerm] getName]"
      }
      lassign $best last x y
      lassign [rows_place $x $y $width 1 10] tie_x tie_y orients
      set window [lmap pin [lrange $pins $first $last] {list 0 0 [lindex $pin 2]}]
      lappend placed [list $master [expr {$tie_x + $width / 2}] [expr {$tie_y + $height / 2}] [lindex $orients 0] \
        $tie_x $tie_y $window 1]
      set first [expr {$last + 1}]
    }
  }
  return $placed
}

# REACH REPAIR
# Legalisation after timing repair can move a load away from its fixed tie
# (16 um on one flop beside an SRAM's output registers). Macro pins do not
# move and keep their own limit. A load further than
# the limit joins the nearest shared tie of its kind that has room and reaches
# it, or else gets a new tie on the free site nearest to it. The nets are
# released from dont_touch while their pins change.
proc tie_reach_repair {block max_loads limit} {
  set db [ord::get_db]
  set limit_dbu [ord::microns_to_dbu $limit]
  set tie_masters {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
  set ties {}
  foreach inst [$block getInsts] {
    if {[string match tie_high_* [$inst getName]] || [string match tie_low_* [$inst getName]]} {
      set box [$inst getBBox]
      set net [[$inst findITerm [dict get $tie_masters [[$inst getMaster] getName]]] getNet]
      lappend ties [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
    }
  }

  set far {}
  foreach tie $ties {
    lassign $tie inst x y net
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      lassign [$iterm getAvgXY] found load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > $limit_dbu} {
        lappend far [list $iterm $load_x $load_y [[$inst getMaster] getName] $net]
      }
    }
  }

  set moved 0
  set created {}
  set next -1
  foreach tie $ties {
    regexp {_(\d+)$} [[lindex $tie 0] getName] -> index
    set next [expr {max($next, $index)}]
  }
  if {[llength $far]} {
    rows_load $block all
  }
  foreach entry $far {
    lassign $entry iterm load_x load_y master old_net
    set best {}
    foreach tie $ties {
      lassign $tie inst x y net
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {[[$inst getMaster] getName] eq $master && $net ne $old_net && [llength [$net getITerms]] <= $max_loads
          && $distance <= $limit_dbu && ($best eq {} || $distance < [lindex $best 0])} {
        set best [list $distance $net]
      }
    }
    if {$best eq {}} {
      set name [string map {sg13g2_tiehi tie_high sg13g2_tielo tie_low} $master]_[incr next]
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      set width [[$inst getMaster] getWidth]
      set spot [rows_place $load_x $load_y $width 1 10]
      if {$spot eq {}} {
        error "tie_reach_repair: no free site near [[$iterm getInst] getName]"
      }
      lassign $spot x y orients
      $inst setOrient [lindex $orients 0]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm [dict get $tie_masters $master]] connect $net
      lappend ties [list $inst [expr {$x + $width / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}] $net]
      lappend created $inst
      set best [list 0 $net]
    }
    set net [lindex $best 1]
    $old_net setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $old_net setDoNotTouch 1
    $net setDoNotTouch 1
    incr moved
  }
  global_connect
  foreach inst $created {
    $inst setDoNotTouch 1
  }
  puts [format "ties: %d loads beyond %.1f um rejoined, %d new ties" $moved $limit [llength $created]]
}
