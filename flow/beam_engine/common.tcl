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
  set ::flow_scan_free 1
  read_sdc $::env(TOP_SDC)
  set_corner_rc
}

# WIRE PARASITICS BY CORNER
# The platform's figures are scaled as sign-off scales the extracted SPEF.
source [file join [file dirname [info script]] ../scripts/corner_spef.tcl]

proc set_corner_rc {} {
  set handle [open $::env(TOP_PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $handle] "\n"]
  close $handle
  set count 0
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
      continue
    }
    dict for {corner scale} $::corner_capacitance {
      set words $line
      if {[regexp {\s-capacitance\s+(\S+)} $line -> value]} {
        set words [regsub {\s-capacitance\s+\S+} $line " -capacitance [expr {$value * $scale}]"]
      }
      eval "$words -corner $corner"
    }
    incr count
  }
  if {$count == 0} {
    error "set_corner_rc: no wire parasitics in $::env(TOP_PLATFORM_DIR)/setRC.tcl"
  }
}

# A nominal SPEF read for each corner, with its capacitance scaled as above.
proc read_corner_spef {spef} {
  read_corner_spefs $spef [dict keys $::corner_capacitance] [file dirname $spef]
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

# BUFFER SIZES
# Fanout repair inserts sg13g2_buf_1 wherever the fanout limit binds, and the
# west strip's long paths ran through chains of them, each driving 90 to 150 fF.
# Each data buffer is sized up until it drives at most 25 fF per unit of
# strength, the load being its pins and its net's half perimeter at slow.
proc size_buffers_for_load {} {
  set db [ord::get_db]
  set sizes {1 sg13g2_buf_1 2 sg13g2_buf_2 4 sg13g2_buf_4 8 sg13g2_buf_8 16 sg13g2_buf_16}
  set wire_cap [expr {0.173 * [dict get $::corner_capacitance slow]}]
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_buf_(\d+)$} $master -> strength] || [$inst isDoNotTouch]} {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set xs {}
    set ys {}
    set sinks 0
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
      incr sinks
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
      incr sinks
    }
    set length [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set load [expr {$length * $wire_cap + 4.0 * ($sinks - 1)}]
    set wanted $master
    dict for {size name} $sizes {
      set wanted $name
      if {$load <= 25.0 * $size} {
        break
      }
    }
    regexp {(\d+)$} $wanted -> wanted_strength
    if {$wanted_strength > $strength} {
      $inst swapMaster [$db findMaster $wanted]
      incr resized
    }
  }
  puts "size_buffers_for_load: $resized buffers sized up"
}
