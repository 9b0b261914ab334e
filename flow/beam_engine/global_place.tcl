source [file join [file dirname [info script]] common.tcl]
load_stage 2_5_pdn.odb

set block [ord::get_db_block]
set geometry [floorplan_geometry]
dict with geometry {}

# SUM BUFFER
# The chain adder's sum buffer (2 banks x 4 partitions x 8 beams x 48 bits) is
# placed by bit before anything else: the 64 registers of bit i fill a band of
# seven rows across the east strip, bit 0 to the south, so that each band
# holds its own 64-to-1 read multiplexer and the spine data bits that write
# it. Word w sits in column w mod 16 of every band, so its gated clock runs
# straight north. Left to itself, the placer drew a third of these registers,
# with the adder's control, to the partitions' pins in the west. Packed ten
# to a row at the strip's east edge, the bands left no room for the gated
# trees and hold buffers, and the strip overflowed at global route. The
# registers now take every other row and the whole width of the strip.
set rows_per_band 7
set register_rows 4
set per_row 16
set pitch [ord::microns_to_dbu 22.08]
set row_height [ord::microns_to_dbu 3.78]
lassign [list [[$block getCoreArea] yMin] [[$block getCoreArea] yMax] [[$block getCoreArea] xMax]] core_low core_high core_east

set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set rows {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {^u_chain_adder\.g_bank\\?\[(\d+)\\?\]\.g_partition\\?\[(\d+)\\?\]\.g_beam\\?\[(\d+)\\?\]\.row_value\\?\[(\d+)\\?\]} \
      [$inst getName] -> bank partition beam bit]} {
    lappend rows [list $bit [expr {($bank * 4 + $partition) * 8 + $beam}] $inst]
  }
}
if {[llength $rows] != 3072} {
  error "sum buffer: [llength $rows] registers found, 3072 expected"
}
if {$per_row * $register_rows != 64} {
  error "sum buffer: $per_row x $register_rows slots for 64 words"
}
set bands_height [expr {48 * $rows_per_band * $row_height}]
set first_row_y [expr {$core_low + (($core_high - $core_low - $bands_height) / 2 / $row_height) * $row_height}]
set east_end [expr {$core_east - [ord::microns_to_dbu 9.60]}]
foreach entry $rows {
  lassign $entry bit word inst
  set row [expr {$bit * $rows_per_band + 2 * ($word / $per_row)}]
  set x [expr {$east_end - ($per_row - $word % $per_row) * $pitch}]
  set y [expr {$first_row_y + $row * $row_height}]
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
puts [format "sum buffer: %d registers in 48 bands of %d rows, %d a row from x %.2f um, y %.2f to %.2f um" \
  [llength $rows] $rows_per_band $per_row [ord::dbu_to_microns [expr {$east_end - $per_row * $pitch}]] \
  [ord::dbu_to_microns $first_row_y] [ord::dbu_to_microns [expr {$first_row_y + $bands_height}]]]

# GLOBAL PLACEMENT
# Timing-driven, because the wire-length placer drew gates shared by the west
# and east strips to the east, so that west-strip paths went to the east strip
# and back (2 x 2.3 mm through eight repeaters).
global_placement -density 0.70 -pad_left 1 -pad_right 1 -timing_driven

foreach entry $rows {
  [lindex $entry 2] setPlacementStatus PLACED
}

save_stage 3_1_global_place.odb
