source [file join [file dirname [info script]] stage_setup.tcl]
set ::clock_tree_built 1
load_routing_stage $::env(EXTRACT_ODB)

# The extractor reorders the database's wires, which drops the router's
# min-area patches, so it runs in a session of its own that saves nothing.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(TOP_PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
