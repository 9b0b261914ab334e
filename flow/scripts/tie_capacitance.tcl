# CAPACITANCE REPAIR
# On the extracted database, with the slow corner's parasitics loaded: a tie
# net over the limit gives the half of its loads further from the tie to a new
# tie on the free site nearest their centre, which must reach them. The top's
# sparser rows gave three full ties 67 fF of wire. Returns the nets whose pins
# changed.
proc tie_capacitance_repair {block limit reach corner} {
  set db [ord::get_db]
  set tie_masters {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
  set next -1
  set heavy {}
  foreach inst [$block getInsts] {
    if {![regexp {^tie_(high|low)_(\d+)$} [$inst getName] -> kind index]} {
      continue
    }
    set next [expr {max($next, $index)}]
    set net [[$inst findITerm [dict get $tie_masters [[$inst getMaster] getName]]] getNet]
    sta::redirect_string_begin
    report_net -corner $corner -digits 6 [$net getName]
    set text [sta::redirect_string_end]
    if {![regexp {Pin capacitance: ([0-9.e+-]+)} $text -> pins] || ![regexp {Wire capacitance: ([0-9.e+-]+)} $text -> wire]} {
      error "tie_capacitance_repair: no capacitance reported for [$net getName]"
    }
    set total [expr {1000.0 * ([lindex [split $pins -] end] + [lindex [split $wire -] end])}]
    if {$total > $limit} {
      lappend heavy [list $inst $net $total]
    }
  }

  set changed {}
  if {[llength $heavy]} {
    rows_load $block all
  }
  foreach entry $heavy {
    lassign $entry tie net total
    set box [$tie getBBox]
    set tie_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set tie_y [expr {([$box yMin] + [$box yMax]) / 2}]
    # The loads are halved along the longer side of their spread, in the
    # frame u = x + y, v = x - y, and the half further from the tie moves to a
    # new tie at the centre of that half's diamond.
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $tie} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [expr {$x + $y}] [expr {$x - $y}] $iterm]
      }
    }
    set us [lmap load $loads {lindex $load 0}]
    set vs [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$us] - [tcl::mathfunc::min {*}$us] >= [tcl::mathfunc::max {*}$vs] - [tcl::mathfunc::min {*}$vs] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set first [lrange $sorted 0 [expr {$half - 1}]]
    set second [lrange $sorted $half end]
    set tie_u [expr {$tie_x + $tie_y}]
    set tie_v [expr {$tie_x - $tie_y}]
    set tie_along [expr {$axis == 0 ? $tie_u : $tie_v}]
    set moved [expr {abs($tie_along - [lindex $first 0 $axis]) > abs($tie_along - [lindex $second end $axis]) ? $first : $second}]
    set us [lmap load $moved {lindex $load 0}]
    set vs [lmap load $moved {lindex $load 1}]
    set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2}]
    set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2}]
    set centre_x [expr {($u + $v) / 2}]
    set centre_y [expr {($u - $v) / 2}]
    set master [[$tie getMaster] getName]
    set name [string map {sg13g2_tiehi tie_high sg13g2_tielo tie_low} $master]_[incr next]
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set spot [rows_place $centre_x $centre_y [[$inst getMaster] getWidth] 1 10]
    if {$spot eq {}} {
      error "tie_capacitance_repair: no free site near the loads of [$net getName]"
    }
    lassign $spot x y orients
    set middle_x [expr {$x + [[$inst getMaster] getWidth] / 2}]
    set middle_y [expr {$y + [[$inst getMaster] getHeight] / 2}]
    set farthest 0
    foreach load $moved {
      lassign $load load_u load_v
      set farthest [expr {max($farthest, abs(($load_u + $load_v) / 2 - $middle_x) + abs(($load_u - $load_v) / 2 - $middle_y))}]
    }
    if {$farthest > [ord::microns_to_dbu $reach]} {
      error [format "tie_capacitance_repair: the new tie for %s stands %.1f um from a load" [$net getName] \
        [ord::dbu_to_microns $farthest]]
    }
    $inst setOrient [lindex $orients 0]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set new_net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm [dict get $tie_masters $master]] connect $new_net
    $net setDoNotTouch 0
    foreach load $moved {
      [lindex $load 2] disconnect
      [lindex $load 2] connect $new_net
    }
    global_connect
    $net setDoNotTouch 1
    $new_net setDoNotTouch 1
    $inst setDoNotTouch 1
    lappend changed $net $new_net
    puts [format "ties: %s at %.1f fF gives %d loads to %s" [$net getName] $total [llength $moved] $name]
  }
  puts "ties: [llength $heavy] tie nets over $limit fF split"
  return $changed
}
