read_db $::env(INPUT)

# Metal1 to Metal5 are blocked over the whole partition. TopMetal1 holds only
# the supply straps, which are pins, so its blanket obstruction is dropped and
# the top can route between the straps.
set lef $::env(OUTPUT)
write_abstract_lef -bloat_occupied_layers $lef
set handle [open $lef]
set text [read $handle]
close $handle
set obstruction {(\n *OBS\n(?:(?!\n *END)[^\n]*\n)*?) *LAYER TopMetal1 ;\n *RECT [^\n]*;\n}
if {![regsub $obstruction $text {\1} text]} {
  error "abstract_lef: no TopMetal1 obstruction in $lef"
}

# ANTENNA VALUES
# write_abstract_lef gives the pins no antenna values, so the top's antenna
# check would see no gate behind an input and no diffusion on a net that
# reaches one. Each signal pin gets the gate area of the cell inputs that it
# reaches inside (ANTENNAGATEAREA) and the diffusion area of the drivers and
# diodes on its net (ANTENNADIFFAREA), summed from the cell and SRAM LEFs that
# the layout was built with. Every input has a diode beside its pin (global
# route stage). The wiring inside the partition is not stated
# (no ANTENNAPARTIALMETALAREA); the partition's own check covers it against
# its inside gates, and the strict deck reads the top's GDS whole.
set gate_area [dict create]
set diff_area [dict create]
foreach cell_lef $::env(ANTENNA_LEFS) {
  set handle [open $cell_lef]
  while {[gets $handle line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro_name]} {
      continue
    }
    if {[regexp {^\s+PIN\s+(\S+)} $line -> pin_name]} {
      continue
    }
    foreach {keyword table} {ANTENNAGATEAREA gate_area ANTENNADIFFAREA diff_area} {
      if {[regexp "$keyword\\s+(\[0-9.\]+)" $line -> area]} {
        set key $macro_name/$pin_name
        dict set $table $key [expr {$area + ([dict exists [set $table] $key] ? [dict get [set $table] $key] : 0)}]
      }
    }
  }
  close $handle
}
if {[dict size $gate_area] == 0 || [dict size $diff_area] == 0} {
  error "abstract_lef: no antenna values in $::env(ANTENNA_LEFS)"
}

set antenna_pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "abstract_lef: pin $name has no net"
  }
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $gate_area $key]} {
      set gate [expr {$gate + [dict get $gate_area $key]}]
    }
    if {[dict exists $diff_area $key]} {
      set diff [expr {$diff + [dict get $diff_area $key]}]
    }
  }
  if {[$bterm getIoType] eq "INPUT" && $gate == 0.0} {
    error "abstract_lef: input $name reaches no gate"
  }
  if {$diff == 0.0} {
    error "abstract_lef: pin $name has no diffusion on its net"
  }
  set lines ""
  if {$gate > 0.0} {
    append lines [format "    ANTENNAMODEL OXIDE1 ;\n    ANTENNAGATEAREA %.4f ;\n" $gate]
  }
  append lines [format "    ANTENNADIFFAREA %.4f ;\n" $diff]
  set pattern "(\n  PIN [string map {[ {\[} ] {\]}} $name]\n(?: +\[A-Z\]+ \[^\n\]* ;\n)*? +USE \[A-Z\]+ ;\n)"
  if {[regsub $pattern $text "\\1$lines" text] != 1} {
    error "abstract_lef: no single PIN block for $name in $lef"
  }
  incr antenna_pins
}
set handle [open $lef w]
puts -nonewline $handle $text
close $handle
puts "abstract_lef: antenna values on $antenna_pins pins"
