source $::env(TOP_FLOW_DIR)/stage_setup.tcl
set ::clock_tree_built 1
set eco_results $::env(TOP_RESULTS)
set ::env(TOP_RESULTS) [file dirname $::env(ECO_BASE_ODB)]
load_routing_stage [file tail $::env(ECO_BASE_ODB)]
set ::env(TOP_RESULTS) $eco_results
source $::env(ECO_PLAN)
set block [ord::get_db_block]
source $::env(ECO_FLOW_DIR)/common.tcl

# START STATE
set start {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    continue
  }
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set start_nets [llength [$block getNets]]
puts "eco1: [dict size $start] cells and $start_nets nets in the release's routed top"

remove_fillers
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5-TopMetal1 0.05
global_route -start_incremental

# CONE EDGES
# Register outputs, block pins and ports that the new cones read, by their
# names in the release's netlist.
set nets {}
foreach leaf $eco_leaves {
  lassign $leaf key kind inst_name pin_name
  if {$kind eq "port"} {
    set bterm [$block findBTerm $inst_name]
    if {$bterm eq "NULL"} {
      error "eco1: no port $inst_name"
    }
    set net [$bterm getNet]
  } else {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco1: no instance $inst_name in the routed top"
    }
    set net [[$inst findITerm $pin_name] getNet]
  }
  if {$net eq "NULL"} {
    error "eco1: $inst_name/$pin_name drives no net"
  }
  dict set nets $key $net
}

# LEAF BUFFERS
# The new cones read each release net through a buffer of their own beside
# its driver. Without them, repair buffered the release's register outputs
# for the new loads, and release paths through them lost 60 ps.
set leaf_buffers {}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set leaf_index 0
dict for {key net} $nets {
  set driver_xy ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      set driver_xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      set driver_xy [list $x $y]
    }
  }
  if {$driver_xy eq ""} {
    error "eco1: no driver on [$net getName]"
  }
  set buffer [odb::dbInst_create $block $buffer_master eco1_leaf_$leaf_index]
  set buffered [odb::dbNet_create $block eco1_leaf_${leaf_index}_out]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  $buffer setLocation {*}$driver_xy
  $buffer setPlacementStatus PLACED
  lappend leaf_buffers $buffer
  dict set nets $key $buffered
  incr leaf_index
}

# NEW CELLS
proc plan_net {name} {
  global block nets
  if {![dict exists $nets $name]} {
    if {[string match leaf:* $name]} {
      error "eco1: leaf $name is not resolved"
    }
    dict set nets $name [odb::dbNet_create $block $name]
  }
  dict get $nets $name
}

set added {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [plan_net $net_name]
  }
  lappend added $inst
}

# ENDPOINTS
set released {}
foreach endpoint $eco_endpoints {
  lassign $endpoint inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco1: no endpoint $inst_name in the routed top"
  }
  set iterm [$inst findITerm $pin_name]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [plan_net $net_name]
  if {$old_net ne "NULL"} {
    dict set released [$old_net getName] 1
  }
}
puts "eco1: [llength $added] cells of the cones and [llength $leaf_buffers] leaf buffers added, [llength $eco_endpoints] endpoints moved onto them"

# DEAD GATES
# A net that drives nothing any more loses its driver, if that is a plain
# gate or buffer, and the sweep goes on through that gate's inputs.
proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed {}
set queue [dict keys $released]
set touched {}
while {[llength $queue]} {
  set net_name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [loads_of $net] > 0 || [$net getSigType] ni {SIGNAL}} {
    if {$net ne "NULL"} {
      dict set touched $net_name 1
    }
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver isDoNotTouch]} {
    continue
  }
  set master [$driver getMaster]
  set dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]] > 0} {
      set dead 0
    }
  }
  if {!$dead || [$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {$input_net ne "NULL" && [$iterm isInputSignal]} {
      lappend inputs [$input_net getName]
    }
  }
  lappend removed [list [$driver getName] [$master getName]]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
  lappend queue {*}$inputs
}
foreach entry $removed {
  puts "eco1: removed [lindex $entry 0] ([lindex $entry 1])"
}
puts "eco1: [llength $removed] dead cells removed"

# PLACEMENT
# Each new cell starts at the mean of the pins that it connects to, new
# cells' pins taken where they stand, and legalisation then moves only the
# new cells.
proc pin_xy {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set new_names {}
foreach inst $added {
  dict set new_names [$inst getName] 1
}
set seeded {}
foreach buffer $leaf_buffers {
  dict set seeded [$buffer getName] 1
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $new_names [$other_inst getName]] && ![dict exists $seeded [$other_inst getName]]} {
          continue
        }
        lassign [pin_xy $other] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set seeded [$inst getName] 1
    }
  }
}
set unplaced [lmap inst $added {expr {[dict exists $seeded [$inst getName]] ? [continue] : [$inst getName]}}]
if {[llength $unplaced]} {
  error "eco1: [llength $unplaced] new cells have no placed neighbour"
}

legalise_new

# ELECTRICAL REPAIR
# The copied cones come without the synthesis buffers. Only their nets can
# be over a limit, since the rest of the top passed sign-off. Repair may also
# size up a release cell that drives them, and such a cell gets its own
# master back, since it could not grow in place.
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
repair_design
restore_masters "electrical repair"
legalise_new
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ROUTING
set rerouted {}
set route_args [list -output_drc $::env(TOP_REPORTS)/5_2_eco_drc.rpt -droute_end_iter 20 -verbose 1]
set start_state {}
dict for {name entry} $start {
  dict set start_state $name [lrange $entry 0 1]
}
reroute $start_state [dict keys $touched]

write_start $::env(TOP_RESULTS)/release_cells.txt
set handle [open $::env(TOP_RESULTS)/patch_figures.txt w]
puts $handle [list removed [llength $removed] start_nets $start_nets rerouted [dict keys $rerouted]]
close $handle
save_stage 5_2_patch.odb
