source [file join [file dirname [info script]] common.tcl]
load_stage 3_1_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set segments 4
set column_width [ord::microns_to_dbu 50]

# SCAN FLOPS BY LOCATION
# The flops are ordered along a serpentine of 50 um columns, west to east, and
# cut into four segments of equal length. The sum buffer comes last, one word
# after another: its 64 rows each have a gated clock of their own, skewed
# against the others, and a chain that crossed between them at every flop
# took about a thousand hold buffers into the east strip. A word's 48 flops
# stand in one column of bit bands, so the chain runs up one word and down
# the next.
set flops {}
set words {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[regexp {^u_chain_adder\.g_bank\\?\[(\d+)\\?\]\.g_partition\\?\[(\d+)\\?\]\.g_beam\\?\[(\d+)\\?\]\.row_value\\?\[(\d+)\\?\]} \
      [$inst getName] -> bank partition beam bit]} {
    dict lappend words "$bank.$partition.$beam" [list $bit $x $y [$inst getName] $inst]
    continue
  }
  set column [expr {$x / $column_width}]
  set key [expr {$column % 2 ? -$y : $y}]
  lappend flops [list $column $key [$inst getName] $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]

set word_order {}
dict for {word bits} $words {
  set bits [lsort -integer -index 0 $bits]
  if {[llength $bits] != 48} {
    error "sum buffer word $word has [llength $bits] flops"
  }
  lassign [lindex $bits 0] bit x y
  lappend word_order [list $x $y $word $bits]
}
if {[llength $word_order] != 64} {
  error "sum buffer: [llength $word_order] words found, 64 expected"
}
set word_order [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $word_order]]]
set upward 1
foreach entry $word_order {
  set bits [lindex $entry 3]
  if {!$upward} {
    set bits [lreverse $bits]
  }
  foreach bit $bits {
    lappend flops [list 0 0 [lindex $bit 3] [lindex $bit 4]]
  }
  set upward [expr {!$upward}]
}
puts "sum buffer: [llength $word_order] words chained after the other flops"
set count [llength $flops]
if {$count < $segments} {
  error "only $count scan flops"
}

# SEGMENTS
# Segment k runs from scan_in[k] through its flops and a lockup latch into
# chain k of u_partition0. The latch is open while the clock is low, so the
# partition's first flop sees the top's last bit for half a cycle more.
set partition [$block findInst u_partition0]
set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
for {set k 0} {$k < $segments} {incr k} {
  set first [expr {$k * $count / $segments}]
  set last [expr {($k + 1) * $count / $segments - 1}]
  set scan_in [[$block findBTerm "scan_in\[$k\]"] getNet]
  set partition_pin [$partition findITerm "scan_in\[$k\]"]
  if {[$partition_pin getNet] ne $scan_in} {
    error "u_partition0/scan_in\[$k\] is not on scan_in\[$k\]"
  }

  set previous $scan_in
  foreach entry [lrange $flops $first $last] {
    set flop [lindex $entry 3]
    [$flop findITerm SCD] connect $previous
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_${k}_[$flop getObjectId]"]
    }
    set previous [$output getNet]
  }

  set last_flop [lindex $flops $last 3]
  lassign [$last_flop getLocation] x y
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_$k"]
  set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$k"]
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set tie_net [odb::dbNet_create $block "scan_lockup_reset_$k"]
  set latch_net [odb::dbNet_create $block "scan_lockup_out_$k"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $previous
  [$latch findITerm GATE_N] connect [[$last_flop findITerm CLK] getNet]
  [$latch findITerm Q] connect $latch_net
  $partition_pin disconnect
  $partition_pin connect $latch_net
  puts [format "segment %d: %d flops, %s to %s" $k [expr {$last - $first + 1}] \
    [lindex $flops $first 2] [lindex $flops $last 2]]
}
global_connect

save_stage 3_2_scan_stitch.odb
