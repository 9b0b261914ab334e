source [file join $::env(TOP_FLOW_DIR) stage_setup.tcl]
set ::clock_tree_built 1

# The rebuilt release 1.3 top is read from its own results folder.
set results $::env(TOP_RESULTS)
set ::env(TOP_RESULTS) [file dirname $::env(ECO_BASE_ODB)]
load_routing_stage [file tail $::env(ECO_BASE_ODB)]
set ::env(TOP_RESULTS) $results
set block [ord::get_db_block]

# CONNECTION PLAN
# One row a pin: instance, pin, net, and the driver that an existing net must
# have, or "new" for a net that the ECO creates. Synthesis names such as
# _07748_ are those of the rebuilt release 1.3 top, so a row whose net has
# another driver stops the stage.
set rows {}
set handle [open $::env(ECO_PLAN)]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 4} {
    error "eco2: plan line is not four fields: $line"
  }
  lappend rows $fields
}
close $handle

# Every new net is created first, so that a row may read a net before the row
# that drives it.
foreach row $rows {
  lassign $row inst_name pin_name net_name driver
  if {$driver eq "new"} {
    if {[$block findNet $net_name] ne "NULL"} {
      error "eco2: new net $net_name already exists"
    }
    odb::dbNet_create $block $net_name
  }
}

set touched {}
set spares {}
set marked_nets {}
foreach row $rows {
  lassign $row inst_name pin_name net_name driver
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco2: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco2: no pin $inst_name/$pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco2: no net $net_name"
  }
  if {$driver ni {new -}} {
    set source [$net getFirstOutput]
    if {$source eq "NULL" || [[$source getInst] getName] ne $driver} {
      error "eco2: $net_name is not driven by $driver"
    }
  }
  # Spares and their tie nets are dont_touch, which the database enforces
  # on every edit, so it is lifted for the rewiring and set again after it.
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach other [list $old $net] {
    if {$other ne "NULL" && [$other isDoNotTouch]} {
      dict set marked_nets [$other getName] $other
      $other setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  dict set touched $net_name $net
  if {[string match spare_* $inst_name]} {
    dict set spares $inst_name 1
  }
  puts "eco2: $inst_name/$pin_name [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $net_name"
}

dict for {name other} $marked_nets {
  $other setDoNotTouch 1
}

# Unused inputs of a used spare stay on the group's tie.
foreach name [dict keys $spares] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "eco2: $name/[[$iterm getMTerm] getName] left open"
    }
  }
}
puts "eco2: [dict size $spares] spares used, [dict size $touched] nets touched"

# The touched nets lose their wires here. They are routed in a session of
# their own (route.tcl) and their new wires spliced in (splice.tcl).
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set handle [open $::env(TOP_RESULTS)/touched.txt w]
puts $handle [join [dict keys $touched] "\n"]
close $handle

save_stage 5_2_connected.odb
write_def $::env(TOP_RESULTS)/5_2_connected.def
