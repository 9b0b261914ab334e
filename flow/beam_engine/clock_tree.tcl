source [file join [file dirname [info script]] stage_setup.tcl]
load_routing_stage 3_4_detail_place.odb
set block [ord::get_db_block]

# PARTITION INSERTION DELAY
# The tree builder reads each partition's clock pin delay from the timing
# view (max_clock_tree_path), and clocks the pin that much ahead of the top's
# registers, so that the registers on either side of the partition ports
# are balanced. The view's figure is printed so the log shows what was used.
set partition_view [lsearch -inline -glob $::env(TOP_SLOW_LIBS) *beam_partition_slow.lib]
set handle [open $partition_view]
set view_text [read $handle]
close $handle
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\)} \
    $view_text -> insertion_rise insertion_fall]} {
  error "clock_tree: no max_clock_tree_path on the clock pin in $partition_view"
}
set insertion [expr {($insertion_rise + $insertion_fall) / 2.0}]
puts [format "clock_tree: partition clock insertion delay %.3f ns at slow, from %s" $insertion [file tail $partition_view]]

# LOCKUP LATCHES
# Each top scan segment ends in a lockup latch whose output feeds a partition's
# scan input, through the repair's buffers. The latch opens half a cycle after
# its segment's last flop, on the late clock of the chain adder's gates, so
# its output has little time: placed beside its segment in the east strip, it
# missed setup by up to 1.2 ns over the 2 mm to the partition's pin. The latch
# and its buffers are moved beside the pin, and the long wire goes to the
# latch's input, which has the whole cycle.
# Left on that gate's clock, the moved latch put one sink of a gated net 2 mm
# from its gate, and the tree builder cloned the gate and the east tap beside
# it, so that the gate's enable crossed the die (-4.0 ns at global route). A
# lockup latch only needs the clock low while its segment's last flop holds
# its bit, and in shift every gate passes the clock, so the latch takes the
# free clock there and joins the tree of the strip it stands in. Its reset
# tie goes with it.
set row_height [ord::microns_to_dbu 3.78]
set free_clock [$block findNet clk]
set latches 0
foreach latch [$block getInsts] {
  set output [$latch findITerm Q]
  if {![string match scan_lockup_* [$latch getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set moved [list $latch]
  set net [$output getNet]
  set pin ""
  while {$pin eq "" && $net ne "NULL"} {
    set next "NULL"
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {![$load isInputSignal] || $cell eq [lindex $moved end]} {
        continue
      }
      if {[[$cell getMaster] getName] eq "beam_partition"} {
        set pin $load
      } elseif {[llength [$net getITerms]] == 2 && [string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        lappend moved $cell
        set next [[$cell findITerm X] getNet]
      }
    }
    if {$pin eq ""} {
      set net $next
    }
  }
  if {$pin eq ""} {
    continue
  }
  set partition [$pin getInst]
  set box [$partition getBBox]
  set pin_box [$pin getBBox]
  if {[$pin_box yMin] - [$box yMin] > [$box yMax] - [$pin_box yMax]} {
    set y [expr {[$box yMax] + 2 * $row_height}]
  } else {
    set y [expr {[$box yMin] - 3 * $row_height}]
  }
  set tie [[[$latch findITerm RESET_B] getNet] getITerms]
  foreach iterm $tie {
    if {[$iterm isOutputSignal]} {
      lappend moved [$iterm getInst]
    }
  }
  foreach cell $moved {
    $cell setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $y
    $cell setPlacementStatus PLACED
  }
  set latch_clock [$latch findITerm GATE_N]
  $latch_clock disconnect
  $latch_clock connect $free_clock
  incr latches
}
detailed_placement
puts "clock_tree: $latches lockup latches moved beside their partition scan inputs, on the free clock"

# CLOCK STRUCTURE
# A trunk of strong buffers runs from the west clock pin along the spine to
# the partitions' clock pins and to one tap in each strip. The stock builder
# then grows the leaf trees of each strip from its own tap, so that no tree
# buffer lands over a partition or far from its sinks. The taps are delayed
# afterwards to the partitions' register arrival.
set geometry [floorplan_geometry]
dict with geometry {}
set clock_net [$block findNet clk]
set trunk_y [expr {([lindex $spine_y 0] + [lindex $spine_y 1]) / 2.0}]
set west_end [lindex $column_x 0]
set east_start [expr {[lindex $column_x 1] + $partition_width}]

proc region_of {inst} {
  global west_end east_start
  set x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
  if {$x < $west_end} {
    return west
  } elseif {$x >= $east_start} {
    return east
  }
  return spine
}

set sinks [dict create west {} spine {} east {} partition_west {} partition_east {}]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "beam_partition"} {
    set x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
    dict lappend sinks [expr {$x < [lindex $column_x 1] ? "partition_west" : "partition_east"}] $iterm
  } else {
    dict lappend sinks [region_of $inst] $iterm
  }
}
foreach group {west east partition_west partition_east} {
  if {![llength [dict get $sinks $group]]} {
    error "clock_tree: no clock sink in $group"
  }
}

# Centre of a group's pins, in um.
proc pin_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]
}

proc add_clock_buffer {name master x y input_net output_name} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# trunk
# Strong buffers at most 400 um apart, with one just west of each partition
# column's clock pins. Each tap hangs on the trunk buffer nearest to it. A
# trunk stage is mostly the buffer's own delay (0.13 ns at slow over 205 um),
# so fewer and longer stages bring the clock to the east strip earlier.
set west_pin_x [lindex [pin_centre [dict get $sinks partition_west]] 0]
set east_pin_x [lindex [pin_centre [dict get $sinks partition_east]] 0]
set west_tap_x [lindex [pin_centre [dict get $sinks west]] 0]
set stops [list [expr {$west_tap_x / 2}] [expr {$west_pin_x - 30}] [expr {$east_pin_x - 30}] [expr {$east_start - 15}]]
set trunk_x [list [lindex $stops 0]]
foreach from [lrange $stops 0 end-1] to [lrange $stops 1 end] {
  set steps [expr {int(ceil(($to - $from) / 400.0))}]
  for {set step 1} {$step <= $steps} {incr step} {
    lappend trunk_x [expr {$from + ($to - $from) * $step / double($steps)}]
  }
}
set trunk {}
set net $clock_net
foreach x $trunk_x {
  set index [llength $trunk]
  add_clock_buffer clk_trunk_buffer_$index sg13g2_buf_16 $x $trunk_y $net clk_trunk_$index
  set net [$block findNet clk_trunk_$index]
  lappend trunk [list $x $net]
}

# taps
set taps [dict create]
foreach {group master} {west sg13g2_buf_16 partition_west sg13g2_buf_8 spine sg13g2_buf_8 partition_east sg13g2_buf_8 \
  east sg13g2_buf_16} {
  if {![llength [dict get $sinks $group]]} {
    continue
  }
  lassign [pin_centre [dict get $sinks $group]] x y
  if {[string match partition_* $group]} {
    set y $trunk_y
  }
  set nearest [lindex [lsort -real -index 0 [lmap stop $trunk {list [expr {abs([lindex $stop 0] - $x)}] [lindex $stop 1]}]] 0 1]
  set tap [add_clock_buffer clk_${group}_tap $master $x $y $nearest clk_$group]
  move_sinks [dict get $sinks $group] [$block findNet clk_$group]
  dict set taps $group $tap
}
detailed_placement
puts "clock_tree: trunk of [llength $trunk] buffers along the spine at y [format %.2f $trunk_y] um, taps [dict keys $taps]"

# LEAF TREES
# Liberty's fanout limit of 8 binds the tree as well, so leaf clusters hold at
# most 8 sinks. The tree's default non-default rules stopped global routing at
# the sum buffer (GRT-0229, an edge at 108% of its hard limit), so the clock
# nets keep the default rule. Nets behind the clock gates get a tree only when
# they are listed.
# Left to choose, the builder took sg13g2_buf_16 for every level and leaf, and
# at a buffer every 100 um strung up to ten levels of single-fanout repeaters
# down the 1.5 mm strips (1.4 ns from the west tap). A leaf of 8 sinks needs no
# more than sg13g2_buf_4 and a level no more than sg13g2_buf_8, which drives
# 200 um of wire between repeaters.
set leaf_nets [lmap group {west spine east} {expr {[dict exists $taps $group] ? "clk_$group" : [continue]}}]
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend leaf_nets [$gated getName]
    }
  }
}
clock_tree_synthesis -clk_nets [join $leaf_nets " "] -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 200 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
  -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]

# The builder left single wires of up to 1 mm, to the lockup latches beside
# the partitions' scan inputs, with one repeater at the driver's end. Longer
# clock wires get repeaters every 400 um, the trunk's spacing.
repair_clock_nets -max_wire_length 400
detailed_placement
puts "clock_tree: leaf trees on [llength $leaf_nets] nets"
set clones [lmap inst [$block getInsts] {expr {[string match clone* [$inst getName]] ? [$inst getName] : [continue]}}]
puts "clock_tree: [llength $clones] cells cloned by the tree builder [lrange $clones 0 9]"

set delay_count 0
proc delay_tap {tap master} {
  delay_pin [$tap findITerm A] $master
}

proc delay_pin {input master} {
  global block delay_count
  set tap [$input getInst]
  set net [$input getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] clk_tap_delay_[incr delay_count]]
  set between [odb::dbNet_create $block clk_tap_delay_net_$delay_count]
  $between setSigType CLOCK
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $between
  $input disconnect
  $input connect $between
  set driver [$tap getLocation]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getLocation]
    }
  }
  $cell setLocation {*}$driver
  $cell setPlacementStatus PLACED
}

# GATED BRANCHES
# The builder roots each strip's clock gates on a short tree beside the
# registers' deep one and leaves the two unbalanced: the gates were clocked
# 1.4 ns ahead of the registers that launch their enables, and the gating
# checks lost that much. Each gate gets delay cells ahead of its clock pin
# until its registers arrive with the strip's ungated ones.
set clock_roots [dict create]
proc clock_root_of {inst} {
  global clock_roots
  set start [$inst getName]
  if {[dict exists $clock_roots $start]} {
    return [dict get $clock_roots $start]
  }
  set root ""
  while {1} {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      set root [$inst getName]
      break
    }
    set input [$inst findITerm A]
    if {[string match clk_* [$inst getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst $driver
  }
  dict set clock_roots $start $root
  return $root
}

proc gated_arrivals {} {
  estimate_parasitics -placement
  set plain [dict create]
  set gated [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock] || ![dict exists $corners slow]} {
        continue
      }
      set term [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
      set gate ""
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        foreach iterm [[$term getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set gate [clock_root_of [$iterm getInst]]
          }
        }
      }
      if {$gate eq ""} {
        dict lappend plain [region_of $inst] [dict get $corners slow]
      } else {
        dict lappend gated $gate [dict get $corners slow]
      }
    }
  }
  return [list $plain $gated]
}

proc mean_ns {values} {
  expr {[::tcl::mathop::+ {*}$values] / [llength $values] * 1e9}
}

set gate_delays 0
foreach pass {1 2 3} {
  set clock_roots [dict create]
  lassign [gated_arrivals] plain gated
  set added 0
  dict for {name values} $gated {
    set gate [$block findInst $name]
    set region [region_of $gate]
    if {![dict exists $plain $region]} {
      continue
    }
    set late [expr {[mean_ns [dict get $plain $region]] - [mean_ns $values]}]
    if {$pass == 1} {
      puts [format "clock_tree: gate %s registers %.3f ns ahead of the %s strip" $name $late $region]
    }
    set slow_cells [expr {int($late / 0.25)}]
    set fast_cells [expr {int(($late - 0.25 * $slow_cells) / 0.12)}]
    if {$late < 0.06} {
      continue
    }
    for {set i 0} {$i < $slow_cells} {incr i} {
      delay_pin [$gate findITerm CLK] sg13g2_dlygate4sd1_1
    }
    for {set i 0} {$i < $fast_cells} {incr i} {
      delay_pin [$gate findITerm CLK] sg13g2_buf_2
    }
    incr added [expr {$slow_cells + $fast_cells}]
  }
  incr gate_delays $added
  if {!$added} {
    break
  }
  detailed_placement
}
puts "clock_tree: $gate_delays delay cells ahead of the clock gates"

# TAP DELAYS
# Each group's mean register arrival at slow, the partitions' being their pin
# arrival plus the view's insertion delay. Every tap but the latest gets delay
# cells ahead of it until it is within 40 ps of the latest, first in steps of
# a delay cell and then of a small buffer, each step's size measured in place.
# The latest group's arrival before any delay is the target, and a step is
# taken only where it fits, the last small buffer to the nearer side: when the
# target moved with each pass, a step past it made its group the latest, and
# every group chased it to 0.55 ns beyond the undelayed tree's latest arrival.
proc group_arrivals {} {
  global block insertion
  estimate_parasitics -placement
  set sums [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock] || ![dict exists $corners slow]} {
        continue
      }
      dict lappend sums [region_of $inst] [dict get $corners slow]
    }
  }
  foreach group {partition_west partition_east} {
    foreach pin [get_pins u_partition*/clk] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[[$inst findITerm clk] getNet] getName] ne "clk_$group"} {
        continue
      }
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
      dict lappend sums $group [expr {$arrival + $insertion * 1e-9}]
    }
  }
  set means [dict create]
  dict for {group values} $sums {
    dict set means $group [expr {[::tcl::mathop::+ {*}$values] / [llength $values] * 1e9}]
  }
  return $means
}


dict for {group mean} [group_arrivals] {
  puts [format "clock_tree: %-15s mean register arrival %.3f ns at slow, before the tap delays" $group $mean]
}
set target [tcl::mathfunc::max {*}[dict values [group_arrivals]]]
foreach {master nominal rounding} {sg13g2_dlygate4sd1_1 0.20 0.0 sg13g2_buf_2 0.10 0.5} {
  set unit [dict create]
  for {set pass 0} {$pass < 6} {incr pass} {
    set means [group_arrivals]
    set added 0
    dict for {group tap} $taps {
      set late [expr {$target - [dict get $means $group]}]
      set size [expr {[dict exists $unit $group] ? [dict get $unit $group] : $nominal}]
      set count [expr {int(floor($late / $size + $rounding))}]
      if {$late <= 0.04 || $count < 1} {
        continue
      }
      for {set i 0} {$i < $count} {incr i} {
        delay_tap $tap $master
      }
      dict set unit $group [list $count [dict get $means $group]]
      incr added $count
    }
    detailed_placement
    set after [group_arrivals]
    dict for {group entry} $unit {
      if {[llength $entry] == 2} {
        lassign $entry count before
        dict set unit $group [expr {max(([dict get $after $group] - $before) / $count, 0.02)}]
      }
    }
    if {!$added} {
      break
    }
  }
}
puts [format "clock_tree: tap delays aimed at %.3f ns at slow" $target]
dict for {group mean} [group_arrivals] {
  puts [format "clock_tree: %-15s mean register arrival %.3f ns at slow" $group $mean]
}
puts "clock_tree: $delay_count delay cells ahead of the taps"

# LEAF BALANCE
# The builder's leaves still spread by 1 ns across the strips: leaves one level
# short of their neighbours came 0.4 ns early, and those reached over long
# repeated wires beside the coarse-delay SRAMs 0.6 ns late. Every leaf driver
# whose registers arrive more than leaf_window ahead of the latest top
# register gets delay cells ahead of it, in two rounds of each cell.
set leaf_window 0.60
proc leaf_arrivals {} {
  estimate_parasitics -placement
  set ::leaf_sinks [dict create]
  set leaves [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock] || ![dict exists $corners slow]} {
        continue
      }
      set term [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$term getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          dict lappend leaves [[$iterm getInst] getName] [expr {[dict get $corners slow] * 1e9}]
          dict lappend ::leaf_sinks [[$iterm getInst] getName] $term
        }
      }
    }
  }
  return $leaves
}

proc arrival_range {leaves} {
  set all [concat {*}[dict values $leaves]]
  list [tcl::mathfunc::min {*}$all] [expr {[::tcl::mathop::+ {*}$all] / [llength $all]}] [tcl::mathfunc::max {*}$all]
}

set leaves [leaf_arrivals]
lassign [arrival_range $leaves] earliest mean latest
puts [format "clock_tree: registers %.3f to %.3f ns at slow (mean %.3f), before the leaf balance" $earliest $latest $mean]

# A driver that feeds tree buffers as well keeps them, and its registers move
# to a buffer of their own, so that only they are delayed.
proc split_leaf {driver net sinks} {
  global block delay_count
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clk_tap_delay_[incr delay_count]]
  set branch [odb::dbNet_create $block clk_tap_delay_net_$delay_count]
  $branch setSigType CLOCK
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $branch
  foreach sink $sinks {
    $sink disconnect
    $sink connect $branch
  }
  $cell setLocation {*}[$driver getLocation]
  $cell setPlacementStatus PLACED
  return [$cell findITerm A]
}

set floor [expr {$latest - $leaf_window}]
set ceiling $latest
set balanced 0
foreach {master nominal rounding} {sg13g2_dlygate4sd1_1 0.20 0.0 sg13g2_dlygate4sd1_1 0.20 0.0 sg13g2_buf_2 0.10 0.5 sg13g2_buf_2 0.10 0.5} {
  set leaves [leaf_arrivals]
  dict for {name values} $leaves {
    set late [expr {min($floor - [tcl::mathfunc::min {*}$values], $ceiling - 0.05 - [tcl::mathfunc::max {*}$values])}]
    set count [expr {int(floor($late / $nominal + $rounding))}]
    if {$count < 1} {
      continue
    }
    set inst [$block findInst $name]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set output_net [[lindex [dict get $::leaf_sinks $name] 0] getNet]
    set sinks [dict get $::leaf_sinks $name]
    if {$input eq "NULL" || [llength [$output_net getITerms]] != [llength $sinks] + 1} {
      set input [split_leaf $inst $output_net $sinks]
      incr balanced
    }
    for {set i 0} {$i < $count} {incr i} {
      delay_pin $input $master
      set input [[$block findInst clk_tap_delay_$delay_count] findITerm A]
      incr balanced
    }
  }
  detailed_placement
}
lassign [arrival_range [leaf_arrivals]] earliest mean latest
puts [format "clock_tree: registers %.3f to %.3f ns at slow (mean %.3f), after %d delay cells ahead of leaf drivers" \
  $earliest $latest $mean $balanced]

# SRAM CLOCKS
# The SRAMs share the macro tree with the partitions, and the tree builder
# delays them with a chain of buffers toward the registers' arrival. Their
# read paths have about 0.8 ns to spare, so the chain is taken out down to
# the buffer that drives the pins, which clocks them ahead of their capture
# registers.
set chain {}
foreach macro [instances_of RM_IHPSG13_2P_512x32_c2_bm_bist] {
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK}} {
      continue
    }
    set pin_driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set pin_driver [$other getInst]
      }
    }
    # Upstream while each net feeds only the next buffer of the chain.
    set buffer $pin_driver
    while {$buffer ne "" && [string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      set net [[$buffer findITerm A] getNet]
      if {[llength [$net getITerms]] != 2} {
        break
      }
      set buffer ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set buffer [$other getInst]
        }
      }
      if {$buffer ne "" && [string match sg13g2_buf_* [[$buffer getMaster] getName]] \
        && [$buffer getName] ni $chain} {
        lappend chain [$buffer getName]
      }
    }
  }
}
# remove_buffers with no name would strip every buffer, the tree's too.
if {[llength $chain]} {
  remove_buffers {*}$chain
}
puts "clock_tree: [llength $chain] delay buffers taken out ahead of the SRAM clock pins"
estimate_parasitics -placement
detailed_placement

# CONSTRAINTS AGAIN
# The port budgets count from the mean arrival at the registers, which exists
# only now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_slack clock_tree "before repair"

# Arrivals at the macros' clock pins against the top's registers.
proc report_macro_arrivals {stage} {
  foreach scene {slow fast} {
    set mean [mean_clock_arrival clk $scene]
    puts [format "%s: mean register arrival %.3f ns at %s" $stage $mean $scene]
    foreach pin [get_pins -quiet {u_partition*/clk *u_macro/A_CLK *u_macro/B_CLK}] {
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $arrivals clk $scene]} {
        error "$stage: no clock arrival at [get_full_name $pin]"
      }
      puts [format "%s:   %-48s %.3f ns" $stage [get_full_name $pin] [expr {[dict get $arrivals clk $scene] * 1e9}]]
    }
  }
}
report_macro_arrivals clock_tree

# TIMING REPAIR
# Setup first, then hold at both corners, then setup again: hold buffers on
# a driver shared with long paths broke their setup by up to 0.95 ns. The
# hold margin covers the step from estimated to extracted parasitics.
repair_timing -setup -setup_margin 0.10 -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin 0.10 -match_cell_footprint
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.10 -repair_tns 100 -match_cell_footprint
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack clock_tree "after repair"

# TREE CELL PLACEMENT
# Tree buffers and repeaters that legalisation pushed out of a crowded spot
# are put back at the centre of their sinks, or a repeater with one sink
# halfway between its driver and that sink, and legalised once more.
proc pull_clock_buffers {max_distance_um} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || !([string match clkbuf_* [$inst getName]] \
      || ([regexp {^(wire|max_length)} [$inst getName]] && [[$output getNet] getSigType] eq "CLOCK"))} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
    }
    if {![llength $xs]} {
      continue
    }
    lassign [$inst getLocation] x y
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$distance <= [ord::microns_to_dbu $max_distance_um]} {
      continue
    }
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set input [[$inst findITerm A] getNet]
    if {[llength $xs] == 2 && $input ne "NULL"} {
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [[$iterm getInst] getLocation] driver_x driver_y
          set x [expr {($x + $driver_x) / 2}]
          set y [expr {($y + $driver_y) / 2}]
        }
      }
    }
    $inst setLocation $x $y
    incr moved
  }
  detailed_placement
  puts "clock_tree: $moved tree buffers put back beside their sinks"
}
foreach pass {1 2 3} {
  pull_clock_buffers 150
}

# The stage fails when a tree cell ends more than 550 um from the pins that it
# drives (a 400 um trunk spacing and 150 um of legalisation beside the SRAMs'
# clock pins), or over a macro.
source [file join [file dirname [info script]] check_clock_tree.tcl]
check_clock_buffers 550

# Cells added here join the supply nets by the rules stored with the grid.
global_connect

save_stage 4_1_cts.odb
