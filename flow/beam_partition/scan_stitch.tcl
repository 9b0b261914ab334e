source $::env(PARTITION_FLOW)/load.tcl
source $::env(PROJECT_SCRIPTS)/scan.tcl

# CHAINS
# Chain k runs from scan_in[k] to scan_out[k], through flops ordered by a
# serpentine over bands of eight rows, a lockup latch and a gate with test_mode.
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_inputs "scan_in\[$chain\]"
  lappend scan_outputs "scan_out\[$chain\]"
}
set flops [scan_stitch $block $scan_inputs $scan_outputs $lockup_cell $tie_high_cell \
  $scan_out_gate_cell $scan_out_enable 30.24 $::env(REPORTS)/scan_chains.txt]
puts "scan_stitch: $flops scan flops in $scan_chains chains"

# Cells added here join the supply nets by the rules stored with the grid.
global_connect

write_db $::env(OUTPUT)
