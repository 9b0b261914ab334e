source $::env(PARTITION_FLOW)/load.tcl
source $::env(PROJECT_SCRIPTS)/scan.tcl

# SCAN REPLACEMENT
# Flops are swapped before the power grid is built, because OpenROAD's own
# scan_replace crashes on this kit once the grid exists.
set replaced [scan_replace $block scan_enable]
puts "scan_replace: $replaced flops replaced by scan flops"

write_db $::env(OUTPUT)
