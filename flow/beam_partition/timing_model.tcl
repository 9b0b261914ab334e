# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the top.
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT)

read_sdc $::env(MODEL_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name beam_partition_$::env(CORNER) -cell_name beam_partition $::env(OUTPUT)
