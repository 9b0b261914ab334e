source $::env(PARTITION_FLOW)/load.tcl

# SRAM OUTPUT REGISTERS
# Every SRAM output goes straight into a register, and the read path's budget
# assumes that register at the macro's pin row. Placed by timing alone, some
# went 240 um west toward their loads, and the SRAM output then drove the long
# wire beyond its 64 fF limit. These registers are therefore placed first, in
# the rows just outside the halo along the pin row, in the order of their pins,
# and held while the rest is placed around them.
set site_width 0.48
set held {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set entries {}
  set width 0
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      continue
    }
    set flop [[lindex $loads 0] getInst]
    lappend entries [list [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}] $flop]
    set width [expr {$width + [[$flop getMaster] getWidth]}]
    set pin_y [[$iterm getBBox] yMin]
  }
  if {![llength $entries]} {
    continue
  }

  # Rows beyond the halo on the pin side, nearest first.
  set halo [expr {int($macro_halo * $dbu)}]
  set above [expr {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin])}]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {$above && [$row_box yMin] >= [$box yMax] + $halo} {
      lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
    } elseif {!$above && [$row_box yMax] <= [$box yMin] - $halo} {
      lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]

  # Enough rows to fill each to at most 80% of the macro's width. Registers
  # are dealt to the rows in pin order, and each goes as near its pin as the
  # registers beside it allow.
  set count [expr {int(ceil($width / (0.8 * [$box getDX])))}]
  set dealt {}
  set index 0
  foreach entry [lsort -integer -index 0 $entries] {
    dict lappend dealt [expr {$index % $count}] $entry
    incr index
  }
  set site [expr {int($site_width * $dbu)}]
  dict for {index row_entries} $dealt {
    set row [lindex $rows $index 1]
    set row_box [$row getBBox]
    set places {}
    set cursor [$row_box xMin]
    foreach entry $row_entries {
      lassign $entry pin_x flop
      set cell_width [[$flop getMaster] getWidth]
      set target [expr {[$row_box xMin] + (($pin_x - $cell_width / 2 - [$row_box xMin]) / $site) * $site}]
      set x [expr {max($cursor, $target)}]
      lappend places [list $flop $x $cell_width]
      set cursor [expr {$x + $cell_width}]
    }
    # Back from the row's east end where the forward pass overran it.
    set limit [$row_box xMax]
    foreach place [lreverse $places] {
      lassign $place flop x cell_width
      set x [expr {min($x, $limit - $cell_width)}]
      if {$x < [$row_box xMin]} {
        error "global_place: the output registers of [$macro getName] do not fit in $count rows"
      }
      $flop setOrient [$row getOrient]
      $flop setLocation $x [$row_box yMin]
      $flop setPlacementStatus FIRM
      lappend held $flop
      set limit $x
    }
  }
  puts [format "global_place: %d output registers of %s in %d rows from %.2f um" [llength $entries] \
    [$macro getName] $count [expr {[[[lindex $rows 0 1] getBBox] yMin] / double($dbu)}]]
}

# GLOBAL PLACEMENT
set_routing_layers -signal $min_signal_layer-$max_signal_layer
global_placement -density 0.62 -timing_driven -routability_driven -pad_left 1 -pad_right 1

# The registers follow later legalisation like every other cell.
foreach flop $held {
  $flop setPlacementStatus PLACED
}

write_db $::env(OUTPUT)
