source $::env(PARTITION_FLOW)/load.tcl

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree as well, so leaf clusters hold at
# most 8 sinks and the trunk gets a buffer every 150 um.
set_routing_layers -signal $min_signal_layer-$max_signal_layer
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -distance_between_buffers $clock_buffer_distance \
  -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_buffer $clock_leaf_buffer -repair_clock_nets
set_propagated_clock [all_clocks]

# SRAM CLOCKS
# The tree builder balances the SRAMs' clock pins to the registers with a chain
# of delay buffers, which put them 150 ps after the registers' mean. Their
# inputs need up to 0.9 ns of hold at the slow corner and their read paths are
# the longest in the partition, so the chain is taken out down to the buffer
# that drives the pins. The SRAMs are then clocked about 0.8 ns before the
# registers, which leaves the write paths 4 ns of setup slack.
set chain {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK}} {
      continue
    }
    set net [$iterm getNet]
    set pin_driver ""
    foreach other [$net getITerms] {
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
read_sdc $::env(PARTITION_SDC)
estimate_parasitics -placement
report_clock_skew -scenes slow
report_slack clock_tree "before repair"

# TIMING REPAIR
# Setup first, then hold at both corners. The hold margin covers the step from
# estimated to extracted parasitics.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack clock_tree "after repair"

# Cells added here join the supply nets by the rules stored with the grid.
global_connect

write_db $::env(OUTPUT)
