source [file join [file dirname [info script]] stage_setup.tcl]
set ::clock_tree_built 1
load_routing_stage 4_1_cts.odb
source [file join [file dirname [info script]] .. scripts rows.tcl]
source [file join [file dirname [info script]] .. scripts ties.tcl]
source [file join [file dirname [info script]] .. scripts spares.tcl]
source [file join [file dirname [info script]] partition_budgets.tcl]
constrain_partition_budgets
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $antenna_cell]

# PARTITION DIODES
# The partition's abstract carries no antenna values, so check_antennas sees
# no gate behind its input pins and no diffusion behind its outputs. A diode
# goes beside each partition input pin, just outside the partition on the
# pin's edge, and beside each top gate that a partition output drives. The
# legaliser then moves them into the rows.
set row_height [ord::microns_to_dbu 3.78]
set input_diodes 0
set gate_diodes 0
set diode_count 0
proc add_diode {net x y} {
  global block diode diode_count
  set cell [odb::dbInst_create $block $diode partition_diode_[incr diode_count]]
  [$cell findITerm A] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
foreach partition [instances_of beam_partition] {
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {[$pin yMin] - [$box yMin] > [$box yMax] - [$pin yMax]} {
        set y [expr {[$box yMax] + $row_height}]
      } else {
        set y [expr {[$box yMin] - 2 * $row_height}]
      }
      add_diode $net $x $y
      incr input_diodes
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {[$load isInputSignal] && ![[$gate getMaster] isBlock] && [[$gate getMaster] getName] ne $antenna_cell} {
          lassign [$gate getLocation] x y
          add_diode $net $x $y
          incr gate_diodes
        }
      }
    }
  }
}
if {$input_diodes == 0} {
  error "global_route: no partition input pin found"
}
detailed_placement
global_connect
puts "global_route: $input_diodes diodes beside partition inputs, $gate_diodes beside gates that partitions drive"

# Two nets kept their antenna after two diode rounds in detailed routing, so
# gates far from their drivers get a diode before the route.
source [file join [file dirname [info script]] antenna_diodes.tcl]

# GLOBAL ROUTE
# Lower layers are derated hardest, which keeps Metal2 free for pin access.
# The partition's adjustments (0.65, 0.5, 0.15) left 40,000 overflows in the
# east strip when the sum buffer was packed at its east edge, so Metal3 and
# the layers above keep more of their tracks. The route goes on with what
# congestion is left, and the report gives the overflow that detailed routing
# inherits: single wires at the partitions' pin edges, where the gcell lies
# inside the partition, and a few tracks at the west mouth of the spine.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5-TopMetal1 0.05
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(TOP_REPORTS)/5_1_congestion.rpt
estimate_parasitics -global_routing
report_slack global_route "before repair"

# REPAIR ON ROUTED PARASITICS
# Slew is held to half of each limit: at a top with long routes, the antenna
# diodes added later broke the limit at a margin of 30.
proc repair_on_route {} {
  repair_design -match_cell_footprint -cap_margin 20 -slew_margin 50
  repair_timing -setup -setup_margin 0.10 -repair_tns 100 -match_cell_footprint
  repair_timing -hold -hold_margin 0.10 -match_cell_footprint
}

# Cells that legalisation moved further than 50 um, by name.
proc report_moves {stage} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  detailed_placement
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    lassign [dict get $before $name] x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    if {$distance > 50} {
      incr moved
      if {$moved <= 20} {
        puts [format "%s: %s moved %.1f um to %.1f %.1f" $stage $name $distance \
          [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
      }
    }
  }
  puts "$stage: $moved cells moved over 50 um in legalisation"
}

# The resizer puts some buffers on the straight line between their pins, over
# the partitions, and legalisation moves them hundreds of um, which broke
# setup by nearly 1 ns on the next route. Repair therefore runs twice, each
# time on a fresh route of the legalised netlist. An incremental route ended
# with congestion that its few rounds could not clear, and repair_antennas
# then left the design without routes for the parasitics.
foreach round {1 2} {
  repair_on_route
  report_moves "global_route round $round"
  tie_reach_repair [ord::get_db_block] 32 56.0
  global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $::env(TOP_REPORTS)/5_1_congestion_repair.rpt
  estimate_parasitics -global_routing
  report_slack global_route "after repair round $round"
}

# LATE SPARES
# The clock tree's leaves and the repair's repeaters land in the spine's east
# end and in the channels beside the west SRAMs, out of reach of the groups
# placed before them. Those cells get groups of their own, and the tie loads
# that the legalisation moves are checked again.
global_route -start_incremental
cover_spares [ord::get_db_block] 140.0
detailed_placement
tie_reach_repair [ord::get_db_block] 32 56.0
global_route -end_incremental -allow_congestion

# ANTENNAS
# Repair is left to detailed routing, on real wires. At this stage it took
# over 50 minutes an iteration with overflow left, and with two overflows it
# stopped on GRT-0232, since its reroute admits no congestion. The estimate
# is reported for the log.
check_placement -verbose
check_antennas -report_file $::env(TOP_REPORTS)/5_1_antennas.txt

# Cells added here join the supply nets by the rules stored with the grid.
global_connect

save_stage 5_1_global_route.odb
