source $::env(PARTITION_FLOW)/load.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(OUTPUT)
