source [file join $::env(TOP_FLOW_DIR) stage_setup.tcl]
set ::clock_tree_built 1
load_routing_stage 5_2_connected.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SPLICE
# The wires of the nets that the routing session routed, as steps from its
# DEF, replace theirs here. Every other net keeps the release's wires.
set handle [open $::env(ECO_WIRES)]
set encoder ""
set nets 0
while {[gets $handle line] >= 0} {
  set words [split $line " "]
  switch [lindex $words 0] {
    net {
      if {$encoder ne ""} {
        $encoder end
      }
      set net [$block findNet [lindex $words 1]]
      if {$net eq "NULL"} {
        error "eco2: routed net [lindex $words 1] is not in the database"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      set encoder [odb::dbWireEncoder]
      $encoder begin [odb::dbWire_create $net]
      incr nets
    }
    path {
      $encoder newPath [$tech findLayer [lindex $words 1]] ROUTED
    }
    point {
      $encoder addPoint {*}[lrange $words 1 end]
    }
    via {
      set via [$tech findVia [lindex $words 1]]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        $encoder addVia [$block findVia [lindex $words 1]]
      }
    }
    rect {
      $encoder addRect {*}[lrange $words 1 4]
    }
    default {
      error "eco2: wire step not understood: $line"
    }
  }
}
if {$encoder ne ""} {
  $encoder end
}
close $handle
puts "eco2: $nets nets spliced"

set antenna_violations [check_antennas -report_file $::env(TOP_REPORTS)/eco2_antennas.txt]
puts "eco2: antenna check [expr {$antenna_violations ? "fails" : "passes"}]"

save_stage 5_3_fill.odb
