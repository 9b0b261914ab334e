source $::env(PARTITION_FLOW)/load.tcl

proc find_macro {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro_place: expected one instance of $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Lower-left corner in um, snapped down to the manufacturing grid.
proc on_grid {value} {
  set grid [expr {[[ord::get_db_tech] getManufacturingGrid] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# place_macro moves each macro by up to one track so that its pins fall on
# Metal2 tracks. The macros are asked one pitch inside the east edge, so they
# stay inside the core after that.
set pitch 0.48

# COEFFICIENT TABLE
# Along the outer (south) edge at the east end, mirrored about x so that its
# pin row, on the bottom edge of the macro, faces north into the logic band.
set table [find_macro $block RM_IHPSG13_1P_256x64_*]
set width [expr {[[$table getMaster] getWidth] / double($dbu)}]
place_macro -macro_name [$table getName] -orientation MX \
  -location [list [on_grid [expr {$core_right - $width - $pitch}]] $core_bottom]

# WINDOW BUFFER
# Along the spine (north) edge at the east end, unrotated, so that its pin row faces south.
set window [find_macro $block RM_IHPSG13_2P_256x32_*]
set width [expr {[[$window getMaster] getWidth] / double($dbu)}]
set height [expr {[[$window getMaster] getHeight] / double($dbu)}]
place_macro -macro_name [$window getName] -orientation R0 \
  -location [list [on_grid [expr {$core_right - $width - $pitch}]] [on_grid [expr {$core_top - $height}]]]

foreach macro [list $table $window] {
  $macro setPlacementStatus FIRM
  set box [$macro getBBox]
  puts [format "macro_place: %s %s at %.3f %.3f to %.3f %.3f" [$macro getName] [$macro getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# HALOS
# Rows are cut under each macro and its halo, so no cell is placed there.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $::env(OUTPUT)
