# CAPACITANCE REPAIR
# On the extracted database, with the slow corner's parasitics loaded: a tie
# net over the limit gives its loads furthest from the tie, half of them, to a
# new tie on the free site nearest their centre. The top's sparser rows gave
# three full ties 67 fF of wire. Returns the nets whose pins changed.
proc tie_capacitance_repair {block limit corner} {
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
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $tie} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [expr {abs($x - $tie_x) + abs($y - $tie_y)}] $iterm $x $y]
      }
    }
    set moved [lrange [lsort -integer -decreasing -index 0 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
    set centre_x [expr {[tcl::mathop::+ {*}[lmap load $moved {lindex $load 2}]] / [llength $moved]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap load $moved {lindex $load 3}]] / [llength $moved]}]
    set master [[$tie getMaster] getName]
    set name [string map {sg13g2_tiehi tie_high sg13g2_tielo tie_low} $master]_[incr next]
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set spot [rows_place $centre_x $centre_y [[$inst getMaster] getWidth] 1 10]
    if {$spot eq {}} {
      error "tie_capacitance_repair: no free site near the loads of [$net getName]"
    }
    lassign $spot x y orients
    $inst setOrient [lindex $orients 0]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set new_net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm [dict get $tie_masters $master]] connect $new_net
    $net setDoNotTouch 0
    foreach load $moved {
      [lindex $load 1] disconnect
      [lindex $load 1] connect $new_net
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
