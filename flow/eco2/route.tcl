# The connected top is read from its DEF in a session without timing: the
# detailed router crashed on the held wiring read from the database
# (dbITerm::setAccessPoint while writing access points back).
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_RESULTS)/5_2_connected.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set touched {}
set handle [open $::env(TOP_RESULTS)/touched.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set touched $name 1
}
close $handle

# SPARE CELLS IN USE
# A held wire over a used spare would leave its pins no access, so every
# net with Metal1 or Metal2 wiring, or a Via1 or Via2, over one of them is
# routed again too.
set boxes {}
set handle [open $::env(ECO_PLAN)]
foreach line [split [read $handle] "\n"] {
  set name [lindex [split $line "\t"] 0]
  if {[string match spare_* $name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco2: no instance $name"
    }
    set box [$inst getBBox]
    dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
close $handle

proc over_spare {boxes x1 y1 x2 y2} {
  dict for {name box} $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 1
    }
  }
  return 0
}

# HELD NETS
# Every other net keeps its wiring as special wires, drawn from the
# release's DEF, which both routers leave in place and route around.
set shapes {}
set released {}
set handle [open $::env(ECO_HELD)]
set name ""
while {[gets $handle line] >= 0} {
  set words [split $line " "]
  switch [lindex $words 0] {
    net {
      set name [lindex $words 1]
    }
    r {
      lassign $words - layer x1 y1 x2 y2
      if {$layer in {Metal1 Metal2} && [over_spare $boxes $x1 $y1 $x2 $y2]} {
        dict set released $name 1
      }
      dict lappend shapes $name $words
    }
    v {
      lassign $words - via x y
      if {[regexp {^Via[12]_} $via] && [over_spare $boxes $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
        dict set released $name 1
      }
      dict lappend shapes $name $words
    }
    default {
      error "eco2: held shapes line not understood: $line"
    }
  }
}
close $handle

set held 0
dict for {name items} $shapes {
  if {[dict exists $touched $name]} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco2: held net $name is not in the design"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[dict exists $released $name]} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach words $items {
    if {[lindex $words 0] eq "r"} {
      lassign $words - layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    } else {
      lassign $words - via_name x y
      set via [$tech findVia $via_name]
      if {$via eq "NULL"} {
        set via [$block findVia $via_name]
      }
      if {$via eq "NULL"} {
        error "eco2: no via $via_name"
      }
      odb::dbSBox_create $swire $via $x $y NONE
    }
  }
  $net setSpecial
  incr held
}
puts "eco2: $held nets held, [dict size $released] released over the spares: [dict keys $released]"

# ROUTE
# The touched and released nets go on Metal2 and Metal3, with Metal1 at the
# pins, so that the change costs as few masks as the routes allow.
set_routing_layers -signal Metal2-Metal3 -clock Metal2-Metal3
global_route -allow_congestion
detailed_route -output_drc $::env(TOP_REPORTS)/eco2_drc.rpt -droute_end_iter 20 -verbose 1

set handle [open $::env(TOP_REPORTS)/eco2_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "eco2: $violations router violations"

set handle [open $::env(TOP_RESULTS)/routed.txt w]
puts $handle [join [concat [dict keys $touched] [dict keys $released]] "\n"]
close $handle
write_def $::env(TOP_RESULTS)/5_2_routed.def
