# Stage input: Liberty at both corners, the database, the functional SDC and
# the kit's wire parasitics.
proc load_stage {odb} {
  define_corners slow fast
  foreach lib $::env(TOP_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(TOP_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  read_db $::env(TOP_RESULTS)/$odb
  read_sdc $::env(TOP_SDC)
  source $::env(TOP_PLATFORM_DIR)/setRC.tcl
}

proc save_stage {odb} {
  write_db $::env(TOP_RESULTS)/$odb
}

# Instances of one master, found by its name.
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

proc snap {value pitch} {
  expr {round(double($value) / $pitch) * $pitch}
}

# Outline and macro sites, in um, from the partition's and the SRAM's sizes.
# The SRAMs sit flush with the core's corners, so that no short rows are left
# beside them.
# West to east: the SRAM strip, the two partition columns with their channel,
# the chain adder strip. South to north: a channel, a partition row, the
# spine, the mirrored partition row and a channel.
proc floorplan_geometry {} {
  set db [ord::get_db]
  set partition [$db findMaster beam_partition]
  set sram [$db findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
  set geometry [dict create \
    partition_width [ord::dbu_to_microns [$partition getWidth]] \
    partition_height [ord::dbu_to_microns [$partition getHeight]] \
    sram_width [ord::dbu_to_microns [$sram getWidth]] \
    sram_height [ord::dbu_to_microns [$sram getHeight]] \
    west_strip 725.28 \
    east_strip 384.00 \
    spine 140.28 \
    column_channel 20.16 \
    edge_channel 20.16 \
    core_margin_x 4.80 \
    core_margin_y 3.78]
  dict with geometry {
    set column_x [list $west_strip [snap [expr {$west_strip + $partition_width + $column_channel}] 0.48]]
    set row_y [list $edge_channel [snap [expr {$edge_channel + $partition_height + $spine}] 0.42]]
    set die_width [snap [expr {[lindex $column_x 1] + $partition_width + $east_strip}] 0.48]
    set die_height [expr {ceil(([lindex $row_y 1] + $partition_height + $edge_channel) / 3.78) * 3.78}]
    set spine_y [list [expr {$edge_channel + $partition_height}] [lindex $row_y 1]]
    set sram_y [list $core_margin_y \
      [expr {floor(($die_height - $core_margin_y - $sram_height) / 0.42) * 0.42}]]
  }
  dict set geometry column_x $column_x
  dict set geometry row_y $row_y
  dict set geometry spine_y $spine_y
  dict set geometry sram_x $core_margin_x
  dict set geometry sram_y $sram_y
  dict set geometry die_width $die_width
  dict set geometry die_height $die_height
  return $geometry
}
