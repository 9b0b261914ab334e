# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the top.
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT)

# The port budgets count from the registers' mean clock arrival on the built tree.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
read_spef $::env(SPEF)

write_timing_model -library_name beam_partition_$::env(CORNER) -cell_name beam_partition $::env(OUTPUT)
