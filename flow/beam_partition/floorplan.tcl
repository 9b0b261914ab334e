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
set widest 0.0
set stacked 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set reserved [expr {$reserved + ($width + $macro_halo) * ($height + $macro_halo)}]
    set widest [expr {max($widest, $width)}]
    set stacked [expr {$stacked + $height + $macro_halo}]
  }
}
set core_area [expr {$cell_area / $utilization + $reserved}]

# CORE SHAPE
# With a partition die of Wp x Hp, the top is (W0 + 2 Wp) x (H0 + 2 Hp), where
# W0 is the two strips and the column channel (1045 um) and H0 the spine and the
# edge channels (143 um). A top ratio r of 2 at the partition's fixed area
# (about 695,000 um2) gives Wp = 1004 and Hp = 692 um, so the partition is about
# 1.45 times as wide as tall. Taking the margins m off, the core obeys
# Wc = r Hc - k with k = (W0 + 4 mx - r (H0 + 4 my)) / 2, and Wc Hc is the core area.
set top_width_fixed [expr {$top_west_strip + $top_column_channel + $top_east_strip}]
set top_height_fixed [expr {$top_spine + $top_edge_channels}]
set offset [expr {($top_width_fixed + 4 * $core_margin_x - $top_aspect_ratio * ($top_height_fixed + 4 * $core_margin_y)) / 2}]
set exact_height [expr {($offset + sqrt($offset * $offset + 4 * $top_aspect_ratio * $core_area)) / (2 * $top_aspect_ratio)}]
set site_width 0.48
set row_height 3.78
set core_height [expr {round($exact_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
puts [format "floorplan: cells %.0f um2 after scan, macros with halos %.0f um2, core %.2f x %.2f um, ratio %.3f" \
  $cell_area $reserved $core_width $core_height [expr {$core_width / $core_height}]]

# Each SRAM lies against the east edge with its halo to the west, and the two
# are stacked with their halos between the south and north edges.
if {$core_width < $widest + $macro_halo + $site_width || $core_height < $stacked} {
  error [format "floorplan: the SRAMs (%.2f um wide, %.2f um stacked with halos) do not fit in %.2f x %.2f um" \
    $widest $stacked $core_width $core_height]
}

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

set top_width [expr {$top_width_fixed + 2 * $die_width}]
set top_height [expr {$top_height_fixed + 2 * $die_height}]
puts [format "floorplan: die %.2f x %.2f um, ratio %.3f, top about %.0f x %.0f um, ratio %.3f" \
  $die_width $die_height [expr {$die_width / $die_height}] $top_width $top_height [expr {$top_width / $top_height}]]

set report [open $::env(REPORTS)/floorplan.txt w]
puts $report [format "cell_area_after_scan_um2 %.1f" $cell_area]
puts $report [format "macro_halo_area_um2 %.1f" $reserved]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "top_um %.1f %.1f" $top_width $top_height]
close $report

write_db $::env(OUTPUT)
