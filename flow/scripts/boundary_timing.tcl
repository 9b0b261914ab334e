source [file join [file dirname [info script]] ../beam_engine/common.tcl]

# LIBERTY
# Cells and SRAM at each corner, with the partition's view of that corner.
define_corners slow fast
foreach lib $::env(TOP_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
  read_liberty -corner fast $lib
}

# LAYOUT, PARASITICS AND CONSTRAINTS
# The SPEF goes in ahead of the constraints, as sign-off reads it. Its scaled
# copies are written in the report's folder, since other runs may read the
# same SPEF.
read_db $::env(BOUNDARY_DB)
read_corner_spefs $::env(BOUNDARY_SPEF) [dict keys $::corner_capacitance] [file dirname $::env(BOUNDARY_OUTPUT)]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# BOUNDARY PINS
set partitions [get_cells -filter "ref_name == beam_partition" *]
if {[llength $partitions] != 4} {
  error "boundary_timing: [llength $partitions] beam_partition instances, not 4"
}
set clock_pins {}
set input_pins {}
foreach partition $partitions {
  foreach pin [get_pins [get_full_name $partition]/*] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      lappend clock_pins $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend input_pins $pin
    }
  }
}

# WORST PATHS
# Setup at slow and hold at fast, into the partitions' inputs and out of their
# clock pins, that is from their outputs.
set mode $::env(BOUNDARY_MODE)
set handle [open $::env(BOUNDARY_OUTPUT) w]
foreach {label side pins} [list into -to $input_pins out_of -from $clock_pins] {
  foreach {check delay corner} {setup max slow hold min fast} {
    set paths [find_timing_paths -path_delay $delay -corner $corner $side $pins]
    if {![llength $paths]} {
      error "boundary_timing: no $check path $label the partitions"
    }
    set path [lindex $paths 0]
    set line [format "boundary %s %s_partitions %s %s %+.3f ns %s" $mode $label $check $corner \
      [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
    puts $handle $line
    puts $line
  }
}
close $handle
