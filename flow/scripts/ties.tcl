# SHARED TIE CELLS
# Every load of the synthesised tie cells is gathered by kind and cut into
# clusters of at most max_loads pins, each inside a diamond of the given
# Manhattan radius. A new tie stands at the centre of its diamond, so no load
# is further than the radius from it before legalisation. Distances are taken
# in the rotated frame u = x + y, v = x - y, where a Manhattan diamond is a
# square: the loads are cut into columns of width 2r in u, and each column is
# walked in v, starting a new cluster at max_loads pins or at 2r.
# Tie cells whose names match one of the keep patterns stay as they are (the
# top's lockup latches move with their ties later), as do ties on a port.
proc cluster_ties {block max_loads radius keep} {
  set db [ord::get_db]
  set tie_masters {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
  set span [ord::microns_to_dbu [expr {2.0 * $radius}]]
  set loads [dict create]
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
        dict lappend loads $master [list [expr {$x + $y}] [expr {$x - $y}] $iterm]
        $iterm disconnect
      }
      $output disconnect
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr removed
  }

  # CLUSTERS
  set held {}
  set created 0
  set load_count 0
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
        set cluster [lrange $members $first $last]
        set us [lmap entry $cluster {lindex $entry 0}]
        set vs [lmap entry $cluster {lindex $entry 1}]
        set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2}]
        set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2}]
        set name [string map {sg13g2_tiehi tie_high sg13g2_tielo tie_low} $master]_$created
        set tie [odb::dbInst_create $block [$db findMaster $master] $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$tie findITerm [dict get $tie_masters $master]] connect $net
        foreach entry $cluster {
          [lindex $entry 2] connect $net
        }
        set width [[$tie getMaster] getWidth]
        set height [[$tie getMaster] getHeight]
        $tie setLocation [expr {($u + $v) / 2 - $width / 2}] [expr {($u - $v) / 2 - $height / 2}]
        $tie setPlacementStatus PLACED
        lappend held $tie
        incr created
        incr load_count [llength $cluster]
        set first [expr {$last + 1}]
      }
    }
  }

  # The supply pins are joined before the ties are made dont_touch, since
  # global_connect skips dont_touch cells.
  global_connect
  foreach tie $held {
    $tie setDoNotTouch 1
    [[$tie findITerm [dict get $tie_masters [[$tie getMaster] getName]]] getNet] setDoNotTouch 1
  }
  puts [format "ties: %d tie cells replaced by %d shared ones for %d loads (at most %d loads within %.1f um), %d kept" \
    $removed $created $load_count $max_loads $radius $kept]
  return $created
}
