# WIRE CAPACITANCE BY CORNER
# Sign-off times the slow corner with the extracted capacitance times 1.12 and
# the fast one times 0.88, and leaves the resistance as it is. Typical is the
# nominal extraction. Every corner figure and view is timed the same way.
set ::corner_capacitance {slow 1.12 fast 0.88}

proc corner_capacitance_scale {corner} {
  if {[dict exists $::corner_capacitance $corner]} {
    return [dict get $::corner_capacitance $corner]
  }
  if {$corner eq "typ"} {
    return 1.0
  }
  error "corner_capacitance_scale: no capacitance scale for corner $corner"
}

# A copy of a nominal SPEF with its capacitance unit scaled for one corner.
proc write_corner_spef {spef corner copy} {
  set handle [open $spef]
  set text [read $handle]
  close $handle
  set scale [corner_capacitance_scale $corner]
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
    error "write_corner_spef: no *C_UNIT 1 PF in $spef"
  }
  set handle [open $copy w]
  puts -nonewline $handle $scaled
  close $handle
}

# The nominal SPEF read into each corner of the session through a scaled copy
# in the given folder. With one corner in the session, pass that corner alone.
proc read_corner_spefs {spef corners directory} {
  foreach corner $corners {
    set copy [file join $directory [file rootname [file tail $spef]]_$corner.spef]
    write_corner_spef $spef $corner $copy
    if {[llength $corners] == 1} {
      read_spef $copy
    } else {
      read_spef -corner $corner $copy
    }
    file delete $copy
  }
}
