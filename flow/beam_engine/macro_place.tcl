source [file join [file dirname [info script]] common.tcl]
load_stage 2_1_floorplan.odb

set geometry [floorplan_geometry]
dict with geometry {}

# PARTITIONS
# Pins sit on each partition's north edge, so the north row is mirrored about
# the x axis to face the spine as well.
set sites {
  u_partition0 {0 0 R0}
  u_partition1 {0 1 MX}
  u_partition2 {1 0 R0}
  u_partition3 {1 1 MX}
}
set placed {}
foreach inst [instances_of beam_partition] {
  set name [$inst getName]
  if {![dict exists $sites $name]} {
    error "unexpected partition instance $name"
  }
  lassign [dict get $sites $name] column row orientation
  place_macro -macro_name $name -orientation $orientation -exact \
    -location [list [lindex $column_x $column] [lindex $row_y $row]]
  lappend placed $name
}
if {[lsort $placed] ne [lsort [dict keys $sites]]} {
  error "partitions found: $placed"
}

# COARSE-DELAY BUFFERS
# Buffer 0 takes the south-west corner and buffer 1 the north-west one. Their
# pins are on the bottom edge, so the south one is mirrored to face the spine.
set buffers [instances_of RM_IHPSG13_2P_512x32_c2_bm_bist]
if {[llength $buffers] != 2} {
  error "expected two coarse-delay buffers, found [llength $buffers]"
}
lassign $buffers south north
place_macro -macro_name [$south getName] -orientation MX -exact \
  -location [list $sram_x [lindex $sram_y 0]]
place_macro -macro_name [$north getName] -orientation R0 -exact \
  -location [list $sram_x [lindex $sram_y 1]]

foreach inst [concat [instances_of beam_partition] $buffers] {
  $inst setPlacementStatus FIRM
  puts [format "%-40s %-32s %4s  %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] yMin]]]
}

# BLOCKAGES
# Plain channels take no cells. The spine is left to the buses' repeaters and
# the resizer: a soft blockage keeps global placement out of it.
set east_x [expr {[lindex $column_x 1] + $partition_width}]
set west_column_end [expr {[lindex $column_x 0] + $partition_width}]
set north_y [expr {[lindex $row_y 1] + $partition_height}]
set sram_east [expr {$sram_x + $sram_width}]
set plain_channels [list \
  [list $sram_east 0 $east_x $edge_channel] \
  [list $sram_east $north_y $east_x $die_height] \
  [list $west_column_end $edge_channel [lindex $column_x 1] [lindex $spine_y 0]] \
  [list $west_column_end [lindex $spine_y 1] [lindex $column_x 1] $north_y]]
foreach region $plain_channels {
  create_blockage -region $region
}
create_blockage -soft -region [list $west_strip [lindex $spine_y 0] $east_x [lindex $spine_y 1]]

# ROWS
# cut_rows clears rows under the macros only. Rows in the plain channels are cut
# here as well, since no strap would reach them.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width 20.0

proc cut_rows_in {region} {
  set block [ord::get_db_block]
  lassign [lmap value $region {ord::microns_to_dbu $value}] x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    set last_x [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($x0 - $origin_x) / $width}]
    if {$left_sites * $width >= [ord::microns_to_dbu 20]} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left_sites $width
    }
    set right_x [expr {$origin_x + (($x1 - $origin_x + $width - 1) / $width) * $width}]
    set right_sites [expr {($last_x - $right_x) / $width}]
    if {$right_sites * $width >= [ord::microns_to_dbu 20]} {
      odb::dbRow_create $block ${name}_east $site $right_x $origin_y $orient HORIZONTAL $right_sites $width
    }
  }
}
foreach region $plain_channels {
  cut_rows_in $region
}


save_stage 2_2_macro_place.odb
