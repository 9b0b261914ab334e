proc fail {message} {
  puts "FLAT-ERROR: $message"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_files {files} {
  foreach file $files {
    if {![file readable $file]} {
      fail "missing input $file"
    }
  }
}

# TOP NETLIST FROM A PLACED DATABASE
# This step runs in openroad. The standard-cell Liberty only sets the units
# that the kit's wire RC needs.
set step [need FLAT_STEP]
if {$step eq "netlist"} {
  need_files [list [need FLAT_DB] [need FLAT_LIBS]]
  read_liberty $::env(FLAT_LIBS)
  read_db $::env(FLAT_DB)
  write_verilog [need FLAT_NETLIST_OUT]
  if {[info exists ::env(FLAT_SPEF_OUT)] && $::env(FLAT_SPEF_OUT) ne ""} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF_OUT)
  }
  exit 0
}

sta::set_thread_count 1
set libs [need FLAT_LIBS]
set netlists [need FLAT_NETLISTS]
need_files [concat $libs $netlists]

# LIBERTY AND NETLISTS
foreach lib $libs {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
set top [need FLAT_TOP]
if {![link_design -no_black_boxes $top]} {
  fail "$top does not link from [join $netlists {, }]"
}

# PARTITION BUDGETS
# The partition alone with its own SDC, written back as the timer holds it.
if {$step eq "budgets"} {
  set sdc [need FLAT_SDC]
  need_files [list $sdc]
  source $sdc
  write_sdc -no_timestamp -digits 6 [need FLAT_OUTPUT]
  puts "FLAT-BUDGETS-WRITTEN"
  exit 0
}
if {$step ne "flat"} {
  fail "unknown FLAT_STEP $step"
}

set label [need FLAT_LABEL]
set report_file [need FLAT_REPORT]
set ports_file [need FLAT_PORTS]
set paths_file [need FLAT_PATHS]
set basis [need FLAT_BASIS]
set sdc [need FLAT_SDC]
set budgets_file [need FLAT_BUDGETS]
set partition_spef [need FLAT_PARTITION_SPEF]
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set macros [need FLAT_MACROS]
set module [need FLAT_PARTITION_MODULE]
set expected_instances [lsort [need FLAT_INSTANCES]]
need_files [list $sdc $budgets_file $partition_spef]
if {$basis ni {signoff estimate_none estimate_placement}} {
  fail "unknown FLAT_BASIS $basis"
}
if {$basis ne "estimate_none"} {
  if {$top_spef eq ""} {
    fail "FLAT_TOP_SPEF is not set, and only FLAT_BASIS=estimate_none runs without it"
  }
  need_files [list $top_spef]
} elseif {$top_spef ne ""} {
  fail "FLAT_BASIS=estimate_none takes no top SPEF"
}

# Every line of the report carries the run's basis label.
set report [open $report_file w]
proc emit {args} {
  puts $::report "$::label [join $args]"
}

# PARTITION INSTANCES
set instances {}
foreach cell [get_cells -quiet -filter "ref_name == $module" *] {
  lappend instances [get_full_name $cell]
}
set instances [lsort $instances]
if {$instances ne $expected_instances} {
  fail "instances of $module are {$instances}, expected {$expected_instances}"
}
foreach instance $instances {
  if {![llength [get_cells -quiet $instance/*]]} {
    fail "$instance is empty: $module did not link from its netlist"
  }
}

# PARASITICS
# The top's SPEF goes first. A partition's SPEF read under -path joins its
# boundary nets to the top's networks at the partition pins.
proc read_one_spef {file args} {
  set handle [open $file]
  set header [read $handle 4096]
  close $handle
  if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider] || $divider ne "/"} {
    fail "$file has no *DIVIDER / in its header"
  }
  sta::redirect_string_begin
  set status [catch {read_spef {*}$args $file} message]
  set output [sta::redirect_string_end]
  set warnings [regexp -all -line -inline {^(?:Warning|Error).*$} $output]
  if {$status || [llength $warnings]} {
    fail "$file was not read cleanly ([llength $warnings] warnings): [join [lrange $warnings 0 4] { | }] $message"
  }
}

proc read_parasitics {} {
  if {$::top_spef ne ""} {
    read_one_spef $::top_spef
  }
  foreach instance $::instances {
    read_one_spef $::partition_spef -path $instance
  }
}

# CONSTRAINTS
# The budgets in the SDC count from the mean register clock arrival once the
# tree is built. A placed top has no tree, so an estimate leaves them on the
# ideal clock edge.
if {$basis eq "signoff"} {
  set ::clock_tree_built 1
}
source $sdc

# The SPEF is read once, after the SDC. A load set after the SPEF is timed
# wrongly until the SPEF is read again, and a second read of a block's SPEF
# under -path adds its capacitance twice. The top's port budgets then take
# their reference register from clock arrivals without wire parasitics.
read_parasitics

# ANNOTATION COVERAGE
# Every loaded net must be annotated. A driver whose net has no load (an unused
# SRAM output, a tree's dummy load) has nothing to annotate. Without top
# parasitics, the top's nets and the partitions' boundary nets stay partly
# annotated, and are counted as such.
proc loads_of {driver} {
  set loads 0
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {$pin ne $driver && ([$pin is_top_level_port] || ([$pin is_leaf] && [$pin is_load]))} {
      incr loads
    }
  }
  $pins finish
  return $loads
}

proc on_boundary {driver} {
  set found 0
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set name [get_full_name $pin]
    if {[$pin is_hierarchical] && [partition_of $name] ne "" && [regexp {^[^/]+/[^/]+$} $name]} {
      set found 1
    }
  }
  $pins finish
  return $found
}

proc partition_of {name} {
  foreach instance $::instances {
    if {[string first $instance/ $name] == 0} {
      return $instance
    }
  }
  return ""
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]

set listed {unannotated {} partial {}}
set counts {}
set kind ""
foreach line $annotation {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set kind unannotated
    dict set counts $kind $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set kind partial
    dict set counts $kind $count
  } elseif {[regexp {^ (\S.*)$} $line -> name] && $kind ne ""} {
    dict lappend listed $kind $name
  } elseif {[regexp {^  \S} $line] && $kind eq "partial"} {
    continue
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line in the annotation report: $line"
  }
}
foreach kind {unannotated partial} {
  if {![dict exists $counts $kind] || [dict get $counts $kind] != [llength [dict get $listed $kind]]} {
    fail "annotation report: the $kind driver count does not match its list"
  }
}

set floating 0
set top_only 0
set boundary 0
set missing {}
foreach kind {unannotated partial} {
  foreach name [dict get $listed $kind] {
    if {$basis eq "estimate_none" && [partition_of $name] eq ""} {
      incr top_only
      continue
    }
    if {[catch {sta::get_port_pin_error driver $name} driver]} {
      fail "annotation report names $name, which is neither a pin nor a port"
    }
    if {[loads_of $driver] == 0} {
      incr floating
    } elseif {$basis eq "estimate_none" && [on_boundary $driver]} {
      incr boundary
    } else {
      lappend missing "$kind $name"
    }
  }
}
if {[llength $missing]} {
  fail "[llength $missing] loaded nets lack parasitics: [join [lrange $missing 0 9] {, }]"
}

# CLOCKS
set clock [lindex [all_clocks] 0]
if {[llength [all_clocks]] != 1} {
  fail "expected one clock, found [llength [all_clocks]]"
}
set clock_name [get_name $clock]
set period [get_property $clock period]

# The partition pins on each instance's clock port, inside the instance.
proc clock_entry {instance} {
  set entry {}
  set pins [[get_pins $instance/$::clock_name] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] && [$pin is_load] && [string first $instance/ [get_full_name $pin]] == 0} {
      lappend entry $pin
    }
  }
  $pins finish
  return $entry
}

# Mean clock arrival of each instance's registers, SRAMs left out, by the
# same rule as the port budgets (midway between early and late, active edge).
proc mean_arrivals {} {
  set sums {}
  dict for {clock pins} [::clock_arrival::latencies $::macros] {
    if {$clock ne $::clock_name} continue
    dict for {pin corners} $pins {
      set owner [partition_of [get_full_name $pin]]
      if {$owner eq ""} {
        set owner top
      }
      dict for {corner time} $corners {
        dict lappend sums $owner $time
      }
    }
  }
  set means {}
  dict for {owner times} $sums {
    dict set means $owner [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
  }
  return $means
}

if {$basis eq "signoff"} {
  set_propagated_clock [all_clocks]
  set clock_model "propagated through both levels"
} else {
  # The placed top has no clock tree yet. Its clock stays ideal, and each
  # partition's own tree is propagated from the pins on its clock port, with
  # zero delay and 150 ps of slew there (the clock-pin slew limit at typical).
  # The top's registers then get the partitions' mean register arrival as
  # ideal latency, which is where the plan's balanced tree will put them.
  foreach instance $instances {
    set entry [clock_entry $instance]
    if {![llength $entry]} {
      fail "$instance has no cell on its $clock_name port"
    }
    set_propagated_clock $entry
    set_assigned_transition 0.15 $entry
    set_assigned_delay -net -from [get_ports $clock_name] -to $entry 0.0
  }
  set means [mean_arrivals]
  set partition_means {}
  foreach instance $instances {
    if {![dict exists $means $instance]} {
      fail "no register clock arrival found in $instance"
    }
    lappend partition_means [lindex [dict get $means $instance] 0]
  }
  set ideal_latency [expr {[tcl::mathop::+ {*}$partition_means] / [llength $partition_means]}]
  set_clock_latency [expr {$ideal_latency * 1e9}] $clock
  set clock_model [format "ideal at the top with %.3f ns latency, propagated inside each partition" \
    [expr {$ideal_latency * 1e9}]]
}
# An ideal clock pin's arrival in the timer is not its ideal latency, so the
# top's own mean is measured only where its tree is propagated.
set means [mean_arrivals]
set measured [expr {$basis eq "signoff" ? [concat $instances top] : $instances}]
foreach owner $measured {
  if {![dict exists $means $owner]} {
    fail "no register clock arrival found in $owner"
  }
}

# SLACK
sta::find_requireds
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e9}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e9}]
if {abs($setup_wns) > 1e6 || abs($hold_wns) > 1e6} {
  fail "no constrained path found"
}

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $paths_file
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 >> $paths_file

# BUDGETS
# One line a port, as the partition's constraint set gives them, counted from
# the rising edge of its clock.
set budget_in {}
set budget_out {}
set handle [open $budgets_file]
foreach line [split [read $handle] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    clock { set budget_clock [lindex $fields 1] }
    period { set budget_period [lindex $fields 1] }
    setup_uncertainty { set setup_uncertainty [lindex $fields 1] }
    hold_uncertainty { set hold_uncertainty [lindex $fields 1] }
    input { dict set budget_in [lindex $fields 1] [lrange $fields 2 3] }
    output { dict set budget_out [lindex $fields 1] [lrange $fields 2 3] }
    "" {}
    default { fail "unparsed line in $budgets_file: $line" }
  }
}
close $handle
foreach name {budget_clock budget_period setup_uncertainty hold_uncertainty} {
  if {![info exists $name]} {
    fail "$budgets_file has no [string map {budget_ {}} $name]"
  }
}
if {$budget_clock ne $clock_name || abs($budget_period - $period) > 1e-6} {
  fail "the partition's clock ($budget_clock, $budget_period ns) is not the flat one ($clock_name, $period ns)"
}

# BOUNDARY
# Input arrival is taken at the partition's cells on the port net (the port
# buffer), output arrival and required time at the partition's driver of the
# port. Both count from the rising edge at time zero, as the budgets do.
proc group_of {port} {
  foreach {group pattern} {bcast bcast_* cfg cfg_* sum sum_* rst_n rst_n scan scan_* scan test_mode} {
    if {[string match $pattern $port]} {
      return $group
    }
  }
  fail "partition port $port belongs to no port group"
}

# {arrival_max arrival_min required_max required_min} in seconds, or empty
# where no data path reaches the pin.
proc pin_times {pin} {
  set times {}
  foreach side {max min} {
    foreach edge {rise fall} {
      set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[string match "*(clock*" [$path tag]]} continue
        dict lappend times arrival_$side [$path arrival]
        set required [$path required]
        if {abs($required) < 1e-3} {
          dict lappend times required_$side $required
        }
      }
      $paths finish
    }
  }
  if {![dict exists $times arrival_max]} {
    return {}
  }
  set result [list [tcl::mathfunc::max {*}[dict get $times arrival_max]] [tcl::mathfunc::min {*}[dict get $times arrival_min]]]
  lappend result [expr {[dict exists $times required_max] ? [tcl::mathfunc::min {*}[dict get $times required_max]] : ""}]
  lappend result [expr {[dict exists $times required_min] ? [tcl::mathfunc::max {*}[dict get $times required_min]] : ""}]
  return $result
}

proc inside_pins {hpin instance direction} {
  set found {}
  set pins [$hpin connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_leaf] || [string first $instance/ [get_full_name $pin]] != 0} continue
    if {[string match sg13g2_antenna* [get_property [$pin instance] ref_name]]} continue
    if {($direction eq "input" && [$pin is_load]) || ($direction eq "output" && [$pin is_driver])} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

proc constant {pin} {
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}

proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

# One result a port: instance port group direction status, then its figures in ns.
set results {}
foreach instance $instances {
  set mean [lindex [dict get $means $instance] 0]
  foreach hpin [get_pins $instance/*] {
    set port [$hpin port_name]
    if {$port eq $clock_name} continue
    set group [group_of $port]
    set direction [get_property $hpin direction]
    set pins [inside_pins $hpin $instance $direction]
    set status timed
    set figures {}
    if {![llength $pins]} {
      set status [expr {$direction eq "input" ? "unloaded" : "undriven"}]
    } elseif {$direction eq "input"} {
      set late ""
      set early ""
      foreach pin $pins {
        set times [pin_times $pin]
        if {![llength $times]} continue
        lassign $times arrival_max arrival_min
        set late [expr {$late eq "" ? $arrival_max : max($late, $arrival_max)}]
        set early [expr {$early eq "" ? $arrival_min : min($early, $arrival_min)}]
      }
      if {$late eq ""} {
        set status [expr {[constant [lindex $pins 0]] ? "constant" : "untimed"}]
      } elseif {![dict exists $budget_in $port]} {
        set status no_budget
        set figures [list arrival_late [ns [expr {$late - $mean}]] arrival_early [ns [expr {$early - $mean}]]]
      } else {
        lassign [dict get $budget_in $port] budget_max budget_min
        set figures [list arrival_late [ns [expr {$late - $mean}]] arrival_early [ns [expr {$early - $mean}]] \
          in_max_slack [format %.3f [expr {$budget_max - ($late - $mean) * 1e9}]] \
          in_min_slack [format %.3f [expr {($early - $mean) * 1e9 - $budget_min}]]]
      }
    } else {
      if {[llength $pins] != 1} {
        fail "$instance/$port has [llength $pins] drivers inside the partition"
      }
      set times [pin_times [lindex $pins 0]]
      if {![llength $times]} {
        set status [expr {[constant [lindex $pins 0]] ? "constant" : "untimed"}]
      } else {
        lassign $times arrival_max arrival_min required_max required_min
        set figures [list leave [ns [expr {$arrival_max - $mean}]]]
        if {![dict exists $budget_out $port]} {
          set status no_budget
        } elseif {$required_max eq "" || $required_min eq ""} {
          set status unconstrained
        } else {
          lassign [dict get $budget_out $port] budget_max budget_min
          # The top's part of the path, as the output delay that it amounts to.
          set need_max [expr {($mean + ($period - $setup_uncertainty) * 1e-9 - $required_max) * 1e9}]
          set need_min [expr {($mean + $hold_uncertainty * 1e-9 - $required_min) * 1e9}]
          lappend figures out_delay_max [format %.3f $need_max] out_delay_min [format %.3f $need_min] \
            out_max_slack [format %.3f [expr {$budget_max - $need_max}]] \
            out_min_slack [format %.3f [expr {$need_min - $budget_min}]]
        }
      }
    }
    lappend results [list $instance $port $group $direction $status $figures]
  }
}

# PORT TABLE
set handle [open $ports_file w]
puts $handle [join {basis instance port group direction status arrival_late arrival_early leave out_delay_max out_delay_min in_max_slack in_min_slack out_max_slack out_min_slack} \t]
foreach result $results {
  lassign $result instance port group direction status figures
  set row [list $label $instance $port $group $direction $status]
  foreach key {arrival_late arrival_early leave out_delay_max out_delay_min in_max_slack in_min_slack out_max_slack out_min_slack} {
    lappend row [expr {[dict exists $figures $key] ? [dict get $figures $key] : "-"}]
  }
  puts $handle [join $row \t]
}
close $handle

# Worst slack of each kind over a set of results, with its port; "none"
# where no port of the set has that figure.
proc worst {subset} {
  set line {}
  foreach key {in_max_slack in_min_slack out_max_slack out_min_slack} {
    set best ""
    foreach result $subset {
      set figures [lindex $result 5]
      if {![dict exists $figures $key]} continue
      set value [dict get $figures $key]
      if {$best eq "" || $value < [lindex $best 0]} {
        set best [list $value [lindex $result 1]]
      }
    }
    if {$best eq ""} {
      lappend line $key none
    } else {
      lappend line $key [format %+.3f [lindex $best 0]] [lindex $best 1]
    }
  }
  set counts {}
  foreach status {timed constant untimed unloaded undriven no_budget unconstrained} {
    set count [llength [lsearch -all -exact -index 4 $subset $status]]
    if {$count} {
      lappend counts $status $count
    }
  }
  return [join [concat $line ports [llength $subset] $counts]]
}

# REPORT
emit "FLAT TIMING $top mode [need FLAT_MODE] corner [need FLAT_CORNER]"
emit "INPUTS"
foreach lib $libs {
  emit "input liberty $lib"
}
foreach file [concat $netlists [list $partition_spef] $top_spef [list $sdc $budgets_file]] {
  emit "input $file"
}
if {$top_spef eq ""} {
  emit "input top_parasitics none"
}

emit "ANNOTATION"
emit "annotation loaded_nets_unannotated 0 floating_drivers $floating"
if {$basis eq "estimate_none"} {
  emit "annotation top_drivers_without_parasitics $top_only boundary_drivers_partly_annotated $boundary"
}

emit "CLOCK"
emit "clock $clock_name period [format %.3f $period] ns, $clock_model"
foreach owner $measured {
  lassign [dict get $means $owner] time count
  emit "clock_mean $owner [ns $time] ns over $count register clock pins"
}

emit "SLACK"
emit [format "slack setup wns %+.3f tns %.3f ns" $setup_wns $setup_tns]
emit [format "slack hold wns %+.3f tns %.3f ns" $hold_wns $hold_tns]

emit "BOUNDARY BY INSTANCE"
emit "boundary slack in ns against the partition's budgets, negative outside them"
emit "budgets period [format %.3f $budget_period] setup_uncertainty $setup_uncertainty hold_uncertainty $hold_uncertainty"
foreach instance $instances {
  emit "instance $instance [worst [lsearch -all -inline -exact -index 0 $results $instance]]"
}

emit "BOUNDARY BY GROUP"
foreach instance $instances {
  set own [lsearch -all -inline -exact -index 0 $results $instance]
  foreach group {bcast cfg sum rst_n scan} {
    set subset [lsearch -all -inline -exact -index 2 $own $group]
    if {![llength $subset]} {
      fail "$instance has no port in group $group"
    }
    emit "group $instance $group [worst $subset]"
  }
}

emit "END"
close $report
puts "FLAT-REPORT-WRITTEN $report_file"
