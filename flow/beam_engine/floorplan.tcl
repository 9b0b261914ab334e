source [file join [file dirname [info script]] common.tcl]
load_stage 1_synth.odb

# OUTLINE
set geometry [floorplan_geometry]
dict with geometry {}
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
puts [format "die %.2f x %.2f um, spine %.2f um" $die_width $die_height $spine]

# TRACKS
# The platform's tracks miss the cells' grid (0.48 um sites, 0.42 um rows).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# NETLIST CLEAN-UP
# ABC's buffers go, and repair_design buffers the placed netlist again.
set abc_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    lappend abc_buffers [$inst getName]
  }
}
puts "removing [llength $abc_buffers] synthesis buffers"
if {[llength $abc_buffers]} {
  remove_buffers {*}$abc_buffers
}

save_stage 2_1_floorplan.odb
