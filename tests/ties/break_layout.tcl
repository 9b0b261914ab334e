foreach variable {BREAK_INPUT BREAK_OUTPUT BREAK_MODE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "break_layout: $variable is not set"
  }
}
set input [file normalize $::env(BREAK_INPUT)]
set output [file normalize $::env(BREAK_OUTPUT)]
if {$input eq $output} {
  error "break_layout: the copy would overwrite $input"
}
read_db $input
set block [ord::get_db_block]

# The flow marks spares and tie nets dont_touch, and odb refuses to connect
# them. The mark is lifted for the change and set again, so that the copy
# differs from the layout in its connections alone.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set marked {}
  foreach object [list $inst $net $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

switch $::env(BREAK_MODE) {
  spare-output {
    # SPARE OUTPUT ON A SIGNAL NET
    set spare ""
    foreach inst [$block getInsts] {
      if {[regexp {^spare_([0-9]+)_inv_1_0$} [$inst getName] -> index]
          && ($spare eq "" || $index < $spare_index)} {
        set spare $inst
        set spare_index $index
      }
    }
    if {$spare eq ""} {
      error "break_layout: no spare inverter"
    }
    lassign [$spare getLocation] spare_x spare_y
    set target ""
    set best -1
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getITerms]] < 2
          || [llength [$net getBTerms]] || [string match spare_* [$net getName]]} {
        continue
      }
      set iterm [lindex [$net getITerms] 0]
      lassign [$iterm getAvgXY] placed x y
      if {!$placed} {
        continue
      }
      set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set target $net
      }
    }
    if {$target eq ""} {
      error "break_layout: no signal net to join"
    }
    reconnect [$spare findITerm Y] $target
    puts "break_layout: [$spare getName]/Y joined to [$target getName], [llength [$target getITerms]] pins"
  }
  tie-overload {
    # 33 LOADS ON ONE TIE
    # Loads are taken from other shared ties of the same kind, so that every
    # pin keeps its value.
    set ties [dict create]
    foreach inst [$block getInsts] {
      if {[regexp {^tie_(high|low)_[0-9]+$} [$inst getName] -> value]} {
        dict lappend ties $value $inst
      }
    }
    set chosen ""
    foreach value {high low} {
      if {![dict exists $ties $value]} {
        continue
      }
      set members [dict get $ties $value]
      set total 0
      foreach tie $members {
        incr total [expr {[llength [[[$tie findITerm [expr {$value eq "high" ? "L_HI" : "L_LO"}]] getNet] getITerms]] - 1}]
      }
      if {$total >= 33 && [llength $members] > 1} {
        set chosen $value
        break
      }
    }
    if {$chosen eq ""} {
      error "break_layout: no kind of shared tie has 33 loads to move"
    }
    set pin [expr {$chosen eq "high" ? "L_HI" : "L_LO"}]
    set members [dict get $ties $chosen]
    set tie [lindex $members 0]
    set net [[$tie findITerm $pin] getNet]
    lassign [$tie getLocation] tie_x tie_y
    set donors {}
    foreach donor [lrange $members 1 end] {
      lassign [$donor getLocation] x y
      lappend donors [list [expr {abs($x - $tie_x) + abs($y - $tie_y)}] $donor]
    }

    # Nearest donors first.
    foreach entry [lsort -integer -index 0 $donors] {
      set donor_output [[lindex $entry 1] findITerm $pin]
      foreach iterm [[$donor_output getNet] getITerms] {
        if {[llength [$net getITerms]] - 1 >= 33} {
          break
        }
        if {$iterm ne $donor_output} {
          reconnect $iterm $net
        }
      }
    }
    puts "break_layout: [$tie getName] drives [expr {[llength [$net getITerms]] - 1}] loads"
  }
  tie-heavy {
    # TWO FULL TIES ON ONE
    # The loads of the shared tie-high with the most loads move onto the one
    # with the next most, whose net then holds both sets of pins.
    set ties {}
    foreach inst [$block getInsts] {
      if {[regexp {^tie_high_[0-9]+$} [$inst getName]]} {
        set net [[$inst findITerm L_HI] getNet]
        lappend ties [list [llength [$net getITerms]] $inst $net]
      }
    }
    if {[llength $ties] < 2} {
      error "break_layout: fewer than two shared tie-high cells"
    }
    set ties [lsort -integer -decreasing -index 0 $ties]
    lassign [lindex $ties 0] - donor donor_net
    lassign [lindex $ties 1] - tie net
    foreach iterm [$donor_net getITerms] {
      if {[$iterm getInst] ne $donor} {
        reconnect $iterm $net
      }
    }
    puts "break_layout: [$tie getName] drives [expr {[llength [$net getITerms]] - 1}] loads"
  }
  default {
    error "break_layout: BREAK_MODE is $::env(BREAK_MODE), not spare-output, tie-overload or tie-heavy"
  }
}

file mkdir [file dirname $output]
write_db $output
