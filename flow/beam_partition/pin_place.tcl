source $::env(PARTITION_FLOW)/load.tcl

# PIN GROUPS
# West to east along the spine edge: test inputs and reset, broadcast, clock,
# configuration, sums, scan outputs. Bits of a bus stay together, LSB first.
set groups {
  {scan_in* scan_enable test_mode rst_n}
  {bcast_valid bcast_last bcast_bank bcast_subarray* bcast_frame* bcast_sample*}
  {clk}
  {cfg_write cfg_addr* cfg_data*}
  {sum_valid sum_beam* sum_data*}
  {scan_out*}
}

proc bus_bit {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return 0
}

set ordered {}
foreach group $groups {
  foreach pattern $group {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
        lappend matched [list [bus_bit [$bterm getName]] [$bterm getName]]
      }
    }
    if {![llength $matched]} {
      error "pin_place: no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend ordered [lindex $entry 1]
    }
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$signal_ports != [llength $ordered]} {
  error "pin_place: [llength $ordered] of $signal_ports ports are in a group"
}

# SPINE EDGE SEGMENT
# Pins use the north edge from the core's west edge to the window buffer.
set window {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_2P_256x32_* [[$inst getMaster] getName]]} {
    set window $inst
  }
}
set segment_start [expr {[[$block getCoreArea] xMin] / double($dbu) + 2.0}]
set segment_end [expr {[[$window getBBox] xMin] / double($dbu) - 2.0}]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Neighbouring pins alternate between Metal2 and Metal4, so pins on one layer
# stand two pitches apart. The pitch is the largest whole number of the layers'
# tracks that fits every pin in the segment, and at least two tracks.
set track 0
foreach layer $pin_layers {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set track [expr {max($track, [lindex [$grid getGridPatternX 0] 2])}]
}
set track [expr {double($track) / $dbu}]
set pitch [expr {floor(($segment_end - $segment_start) / [llength $ordered] / $track) * $track}]
if {$pitch < 2 * $track} {
  error "pin_place: [llength $ordered] pins do not fit in [format %.1f [expr {$segment_end - $segment_start}]] um"
}
set x [expr {ceil($segment_start / $track) * $track}]
set index 0
foreach name $ordered {
  set layer [lindex $pin_layers [expr {$index % 2}]]
  place_pin -pin_name $name -layer $layer -location [list $x $die_top] -pin_size {0.20 0.80} -force_to_die_boundary
  set x [expr {$x + $pitch}]
  incr index
}
puts [format "pin_place: %d pins from %.2f to %.2f um on the north edge, pitch %.2f um" \
  [llength $ordered] $segment_start [expr {$x - $pitch}] $pitch]

write_db $::env(OUTPUT)
