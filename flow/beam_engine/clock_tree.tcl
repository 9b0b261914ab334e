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
set row_height [ord::microns_to_dbu 3.78]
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
  foreach cell $moved {
    $cell setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $y
    $cell setPlacementStatus PLACED
  }
  incr latches
}
detailed_placement
puts "clock_tree: $latches lockup latches moved beside their partition scan inputs"

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree as well, so leaf clusters hold at
# most 8 sinks and the trunk gets a buffer every 100 um. The tree's default
# non-default rules stopped global routing at the sum buffer (GRT-0229, an
# edge at 108% of its hard limit), so the clock nets keep the default rule.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -repair_clock_nets \
  -apply_ndr none
set_propagated_clock [all_clocks]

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

# Cells added here join the supply nets by the rules stored with the grid.
global_connect

save_stage 4_1_cts.odb
