proc fail {message} {
  puts "clock_reference: $message"
  exit 1
}

# INPUTS
foreach variable {REFERENCE_DB REFERENCE_SPEF REFERENCE_SDC REFERENCE_HELPER REFERENCE_CLOCK REFERENCE_OUTPUT \
    REFERENCE_SLOW_LIBS REFERENCE_FAST_LIBS} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    fail "$variable is not set"
  }
}
set database $::env(REFERENCE_DB)
set spef $::env(REFERENCE_SPEF)
set sdc $::env(REFERENCE_SDC)
set clock $::env(REFERENCE_CLOCK)
foreach path [concat $::env(REFERENCE_SLOW_LIBS) $::env(REFERENCE_FAST_LIBS) \
    [list $database $spef $sdc $::env(REFERENCE_HELPER)]] {
  if {![file isfile $path]} {
    fail "no file $path"
  }
}

# LIBERTY
define_corners slow fast
foreach lib $::env(REFERENCE_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(REFERENCE_FAST_LIBS) {
  read_liberty -corner fast $lib
}

# LAYOUT AND PARASITICS
# The extracted SPEF is scaled to each corner as sign-off scales it. It is read
# before the constraints, as sign-off reads it, so that the port loads are
# timed with it.
source [file join [file dirname [info script]] corner_spef.tcl]
read_db $database
sta::redirect_string_begin
set status [catch {read_corner_spefs $spef {slow fast} [file dirname $::env(REFERENCE_OUTPUT)]} message]
set output [sta::redirect_string_end]
set warnings [regexp -all -line -inline {^(?:Warning|Error|\[WARNING|\[ERROR).*$} $output]
if {$status || [llength $warnings]} {
  fail "$spef was not read cleanly: [join [lrange $warnings 0 4] { | }] $message"
}

# CONSTRAINTS
# The helper measures propagated arrivals only once the tree is marked as built.
source $::env(REFERENCE_HELPER)
set ::clock_tree_built 1
read_sdc $sdc

# REFERENCE REGISTER
# An ideal clock gives no reference pin, and no register stands for the mean.
set outside [at_mean_arrival $clock]
if {[llength $outside] != 4 || [lindex $outside 2] ne "-reference_pin"} {
  fail "at_mean_arrival $clock gave '$outside', with no reference pin: the clock is ideal at the registers"
}
set pin [lindex $outside 3]
set name [get_full_name $pin]

# The view names the pin in braces, and the name must find this pin alone.
if {[regexp {[\s{}\\]} $name]} {
  fail "the reference pin '$name' cannot be written in braces"
}
set found [get_pins -quiet $name]
if {[llength $found] != 1 || [lindex $found 0] ne $pin} {
  fail "get_pins {$name} finds [llength $found] pins, not the reference pin alone"
}

set means {}
foreach corner {slow fast} {
  dict set means $corner [mean_clock_arrival $clock $corner]
}

# RESULT
set handle [open $::env(REFERENCE_OUTPUT).part w]
puts $handle "database\t$database"
puts $handle "parasitics\t$spef"
puts $handle "constraints\t$sdc"
puts $handle "clock\t$clock"
puts $handle "reference_pin\t$name"
dict for {corner mean} $means {
  puts $handle [format "mean_arrival_ns\t%s\t%.3f" $corner $mean]
}
close $handle
file rename -force $::env(REFERENCE_OUTPUT).part $::env(REFERENCE_OUTPUT)
puts [format "clock_reference: %s, mean arrival %.3f ns at slow and %.3f ns at fast" $name [dict get $means slow] \
  [dict get $means fast]]
