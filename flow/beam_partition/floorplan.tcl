source $::env(PARTITION_FLOW)/load.tcl
source $::env(PROJECT_SCRIPTS)/scan.tcl

# SYNTHESIS BUFFERS
# ABC's buffers are dropped here. Repair buffers nets again after placement.
remove_buffers

# CORE SIZE
# The core holds the scan-replaced cells at the planned utilization in what the
# SRAMs and their halos leave free. Both SRAMs sit against the east edge, one on
# the south and one on the north edge, so each has a halo on two sides only.
set cell_area [scan_cell_area $block $scan_chains $lockup_cell]
set reserved 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set reserved [expr {$reserved + ($width + $macro_halo) * ($height + $macro_halo)}]
  }
}
set core_area [expr {$cell_area / $utilization + $reserved}]
set site_width 0.48
set row_height 3.78
set core_height [expr {ceil(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
puts [format "floorplan: cells %.0f um2 after scan, macros with halos %.0f um2, core %.2f x %.2f um" \
  $cell_area $reserved $core_width $core_height]

# DIE AND ROWS
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# TRACKS
# Tracks on the cells' own grid: 0.48 um across vertical layers, 0.42 um along horizontal ones.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set report [open $::env(REPORTS)/floorplan.txt w]
puts $report [format "cell_area_after_scan_um2 %.1f" $cell_area]
puts $report [format "macro_halo_area_um2 %.1f" $reserved]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
close $report

write_db $::env(OUTPUT)
