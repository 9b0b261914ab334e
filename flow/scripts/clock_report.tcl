source [file join [file dirname [info script]] .. beam_engine common.tcl]

# INPUTS
# CLOCK_SPEF empty means placement estimates, for a database before routing.
foreach variable {CLOCK_DB CLOCK_REPORT CLOCK_WORK TOP_SDC TOP_PLATFORM_DIR TOP_SLOW_LIBS TOP_FAST_LIBS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "clock_report: $variable is not set"
  }
}
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
foreach path [concat $::env(CLOCK_DB) $spef $::env(TOP_SDC) $::env(TOP_SLOW_LIBS) $::env(TOP_FAST_LIBS)] {
  if {![file isfile $path]} {
    error "clock_report: no file $path"
  }
}
set corners {slow fast}

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(TOP_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_corner_rc

# PARASITICS
# The nominal SPEF is read for each corner with its capacitance scaled as in
# the flow, through a copy in the work folder.
if {[lsort [dict keys $::corner_capacitance]] ne [lsort $corners]} {
  error "clock_report: the capacitance scales name [dict keys $::corner_capacitance], not $corners"
}
file mkdir $::env(CLOCK_WORK)
if {$spef eq ""} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  set handle [open $spef]
  set text [read $handle]
  close $handle
  dict for {corner scale} $::corner_capacitance {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      error "clock_report: no *C_UNIT 1 PF in $spef"
    }
    set copy [file join $::env(CLOCK_WORK) [file rootname [file tail $spef]]_$corner.spef]
    set handle [open $copy w]
    puts -nonewline $handle $scaled
    close $handle
    read_spef -corner $corner $copy
    file delete $copy
  }
  unset text scaled
  set parasitics "[file tail $spef], capacitance scaled by corner"
}

# CLOCK AND TREE
if {[llength [all_clocks]] != 1 || [get_name [lindex [all_clocks] 0]] ne "clk"} {
  error "clock_report: expected the one clock clk, found [llength [all_clocks]] clocks"
}
set_propagated_clock [all_clocks]
set clock_pins [all_registers -clock_pins]
if {![llength $clock_pins]} {
  error "clock_report: no register clock pin"
}
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "clock_report: no net on the clk port"
}
set direct 0
foreach pin $clock_pins {
  if {[[sta::sta_to_db_pin $pin] getNet] eq [$port getNet]} {
    incr direct
  }
}
if {$direct} {
  error "clock_report: $direct clock pins hang on the clk port's own net, so the tree is not built"
}
sta::find_timing_cmd 1

# Arrival of the rising clock edge at a pin for each corner, in ns, midway
# between early and late as for the port budgets. The corner and the clock
# edge are read from the path tag, which holds the tag index, the corner, the
# pin's edge with min or max, the clock, its edge and "(clock prop)".
proc pin_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early {}
  set late {}
  foreach transition {rise fall} {
    foreach min_max {min max} {
      set paths [$vertex path_iterator $transition $min_max]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp {^\S+ (\S+) [\^v](min|max) (\S+) ([\^v]) \(clock (\S+)\)} $tag -> corner kind clock edge mode]} {
          $paths finish
          error "clock_report: unread path tag at [get_full_name $pin]: $tag"
        }
        if {$mode ne "prop"} {
          $paths finish
          error "clock_report: the clock is not propagated at [get_full_name $pin]"
        }
        if {$clock ne "clk" || $edge ne "^" || $kind ne $min_max} {
          continue
        }
        set time [expr {[$path arrival] * 1e9}]
        if {$kind eq "min" && (![dict exists $early $corner] || $time < [dict get $early $corner])} {
          dict set early $corner $time
        }
        if {$kind eq "max" && (![dict exists $late $corner] || $time > [dict get $late $corner])} {
          dict set late $corner $time
        }
      }
      $paths finish
    }
  }
  set arrivals {}
  foreach corner $::corners {
    if {![dict exists $early $corner] || ![dict exists $late $corner]} {
      error "clock_report: no clock arrival at [get_full_name $pin] at $corner"
    }
    dict set arrivals $corner [expr {([dict get $early $corner] + [dict get $late $corner]) / 2.0}]
  }
  return $arrivals
}

# REGIONS
# West and east strips by x, the spine between the partition rows, and any
# other channel on its own.
set geometry [floorplan_geometry]
set west_end [lindex [dict get $geometry column_x] 0]
set east_start [expr {[lindex [dict get $geometry column_x] 1] + [dict get $geometry partition_width]}]
lassign [dict get $geometry spine_y] spine_low spine_high

set regions {west {} spine {} east {} channels {}}
set srams {}
set partitions {}
set spares 0
set spares_in_use 0
foreach pin $clock_pins {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [$inst getMaster]
  # Spare flops have their clock pin tied and stand off the tree, until an
  # ECO clocks one from a leaf, which then counts as any register.
  if {[string match spare_* [$inst getName]]} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [string match spare_*_tie_net [$net getName]]} {
      incr spares
      continue
    }
    incr spares_in_use
  }
  if {[$master getName] eq "beam_partition"} {
    lappend partitions $pin
    continue
  } elseif {[$master isBlock]} {
    lappend srams $pin
    continue
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x < $west_end} {
    set region west
  } elseif {$x > $east_start} {
    set region east
  } elseif {$y > $spine_low && $y < $spine_high} {
    set region spine
  } else {
    set region channels
  }
  dict lappend regions $region $pin
}
foreach region {west spine east} {
  if {![llength [dict get $regions $region]]} {
    error "clock_report: no register in the $region region"
  }
}
if {[llength $partitions] != 4} {
  error "clock_report: expected 4 partition clock pins, found [llength $partitions]"
}
if {![llength $srams]} {
  error "clock_report: no SRAM clock pin"
}

# PARTITION INSERTION DELAY
# Earliest and latest register arrival inside the partition, from the clock
# pin, as its timing view gives them (rising edge).
set views {}
foreach corner $corners {
  set view [lsearch -inline -glob $::env(TOP_[string toupper $corner]_LIBS) *beam_partition_$corner.lib]
  if {$view eq ""} {
    error "clock_report: no partition timing view at $corner"
  }
  set handle [open $view]
  set view_text [read $handle]
  close $handle
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $view_text -> value]} {
      error "clock_report: no ${kind}_clock_tree_path in $view"
    }
    dict set views $corner $kind $value
  }
}

# FIGURES
proc statistics {values} {
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

set arrivals {}
foreach pin [concat {*}[dict values $regions] $srams $partitions] {
  dict set arrivals [get_full_name $pin] [pin_arrivals $pin]
}
set top_pins [concat {*}[dict values $regions]]
set partition_names [lsort [lmap pin $partitions {get_full_name $pin}]]
set sram_names [lsort [lmap pin $srams {get_full_name $pin}]]
set width [tcl::mathfunc::max 24 {*}[lmap name $sram_names {string length $name}]]

proc times {pins corner} {
  lmap pin $pins {dict get $::arrivals [get_full_name $pin] $corner}
}

proc group_row {label pins} {
  set row [format "%-*s %5d" $::width $label [llength $pins]]
  foreach corner $::corners {
    if {[llength $pins]} {
      lassign [statistics [times $pins $corner]] low mean high
      append row [format "   %6.3f %6.3f %6.3f %6.3f" $low $mean $high [expr {$high - $low}]]
    } else {
      append row [format "   %6s %6s %6s %6s" - - - -]
    }
  }
  return $row
}

set lines {}
lappend lines "beam_engine, clock clk, functional constraints: [file tail $::env(CLOCK_DB)], $parasitics"
lappend lines "Arrivals in ns at the rising edge, midway between early and late."
lappend lines ""
set row [format "%-*s %5s" $width "" ""]
foreach corner $corners {
  append row [format "   %-27s" $corner]
}
lappend lines $row
set row [format "%-*s %5s" $width group pins]
foreach corner $corners {
  append row [format "   %6s %6s %6s %6s" min mean max skew]
}
lappend lines $row
lappend lines [group_row "west strip registers" [dict get $regions west]]
lappend lines [group_row "spine registers" [dict get $regions spine]]
lappend lines [group_row "east strip registers" [dict get $regions east]]
lappend lines [group_row "other channel registers" [dict get $regions channels]]
lappend lines [group_row "top registers" $top_pins]
lappend lines [group_row "SRAM clock pins" $srams]
lappend lines [group_row "partition clock pins" $partitions]

# MACRO PINS
# A partition's registers arrive at its clock pin plus the view's insertion
# delay, the latest (max_clock_tree_path) as for the tree's balance.
lappend lines ""
lappend lines "Macro clock pins. A partition's registers (regs) arrive at its pin plus the timing view's"
lappend lines "min_clock_tree_path to max_clock_tree_path. The last column is regs, or the SRAM pin, less the"
lappend lines "mean of the top's registers."
lappend lines ""
set row [format "%-*s" $width ""]
foreach corner $corners {
  append row [format "   %-37s" $corner]
}
lappend lines $row
set row [format "%-*s" $width pin]
foreach corner $corners {
  append row [format "   %7s  %12s  %6s  %6s" arrival "view" regs "vs top"]
}
lappend lines $row
set level_low {}
set level_high {}
set top_mean {}
foreach corner $corners {
  lassign [statistics [times $top_pins $corner]] low mean high
  dict set level_low $corner $low
  dict set level_high $corner $high
  dict set top_mean $corner $mean
}
foreach name [concat $partition_names $sram_names] {
  set row [format "%-*s" $width $name]
  foreach corner $corners {
    set arrival [dict get $arrivals $name $corner]
    if {$name in $partition_names} {
      set view_min [dict get $views $corner min]
      set view_max [dict get $views $corner max]
      set registers [expr {$arrival + $view_max}]
      append row [format "   %7.3f  %5.3f..%5.3f  %6.3f  %+6.3f" $arrival $view_min $view_max $registers \
        [expr {$registers - [dict get $top_mean $corner]}]]
      dict set level_low $corner [expr {min([dict get $level_low $corner], $arrival + $view_min)}]
      dict set level_high $corner [expr {max([dict get $level_high $corner], $registers)}]
    } else {
      append row [format "   %7.3f  %12s  %6s  %+6.3f" $arrival "" "" [expr {$arrival - [dict get $top_mean $corner]}]]
    }
  }
  lappend lines $row
}

# BOTH LEVELS
lappend lines ""
set row "Registers of both levels (the top's, and each partition's view range from its pin):"
foreach corner $corners {
  set low [dict get $level_low $corner]
  set high [dict get $level_high $corner]
  append row [format " %s %.3f to %.3f ns, skew %.3f ns;" $corner $low $high [expr {$high - $low}]]
}
lappend lines [string trimright $row ";"]
lappend lines "Spare flops with their clock pin tied, off the tree and not counted: $spares"
lappend lines "Spare flops in use, on the tree and counted: $spares_in_use"

set lines [lmap line $lines {string trimright $line}]
set handle [open $::env(CLOCK_REPORT) w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
