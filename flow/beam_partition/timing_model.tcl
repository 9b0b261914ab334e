# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the top.
source $::env(PROJECT_SCRIPTS)/corner_spef.tcl
set corner $::env(CORNER)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT)

# The port budgets count from the registers' mean clock arrival on the built tree.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

# The routed SPEF with this corner's wire capacitance, as sign-off times it.
read_corner_spefs $::env(SPEF) $corner [file dirname $::env(OUTPUT)]

write_timing_model -library_name beam_partition_$corner -cell_name beam_partition $::env(OUTPUT)
