# PARTITION BUDGETS
# The partition's constraint set gives every functional input 3.0 ns after
# the partition's mean register clock at most, and the sum outputs 3.0 ns of
# the cycle at most for the top and 0.1 ns of hold at least. The flow times
# the partition by its timing view, which leaves the top free to use the
# partition's own slack, and the routed top broke those budgets by up to
# 0.392 ns in flat timing. From global routing on, the top is also held to
# them: the mean register clock is the partition's clock pin plus the view's
# insertion delay at slow, and the clock uncertainty, which the budgets do
# not include, is taken back out. Minimum budgets on the inputs are left
# out, since one insertion delay for both corners would ask for hold buffers
# at fast. OpenSTA crashed when these were set after a timing update, so the
# stages set them right after reading the SDC.
proc constrain_partition_budgets {} {
  set view [lsearch -inline -glob $::env(TOP_SLOW_LIBS) *beam_partition_slow.lib]
  set handle [open $view]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\)} \
      $text -> rise fall]} {
    error "constrain_partition_budgets: no max_clock_tree_path in $view"
  }
  set insertion [expr {($rise + $fall) / 2.0}]
  set period [sta::time_sta_ui [[sta::find_clock clk] period]]
  set count 0
  foreach partition [get_cells -filter "ref_name == beam_partition" *] {
    set name [get_full_name $partition]
    set reference [get_pins $name/clk]
    set inputs {}
    set outputs {}
    foreach pin [get_pins $name/*] {
      set port [get_property $pin lib_pin_name]
      if {[string match scan_* $port] || $port eq "clk"} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } elseif {[string match sum_* $port]} {
        lappend outputs $pin
      }
    }
    set_output_delay -clock clk -reference_pin $reference -max [expr {$period - $insertion - 3.0 - 0.25}] \
      -add_delay $inputs
    set_input_delay -clock clk -reference_pin $reference -max [expr {$insertion + $period - 3.0 - 0.25}] \
      -add_delay $outputs
    set_input_delay -clock clk -reference_pin $reference -min [expr {$insertion + 0.1 + 0.05}] -add_delay $outputs
    incr count [expr {[llength $inputs] + [llength $outputs]}]
  }
  puts [format "partition budgets: %d pins, insertion %.3f ns at slow" $count $insertion]
}
