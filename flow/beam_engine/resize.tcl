source [file join [file dirname [info script]] common.tcl]
load_stage 3_2_scan_stitch.odb

# LEGALISATION
# Global placement leaves a few cells over the partitions. They are moved out
# before the repair, so that it buffers the wires they really have.
detailed_placement

# TIES
# The lockup latches' ties stay their own, since the latches move beside the
# partitions' scan inputs with them in the clock tree stage.
source [file join [file dirname [info script]] .. scripts rows.tcl]
source [file join [file dirname [info script]] .. scripts ties.tcl]
source [file join [file dirname [info script]] .. scripts spares.tcl]
set block [ord::get_db_block]
cluster_ties $block 32 50.0 52.0 59.5 {scan_lockup_tie_*}

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# ELECTRICAL REPAIR
# Repeaters at most 800 um apart, for the partitions' outputs that cross to the
# east strip (2 mm) and the status flags.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 800
size_buffers_for_load

# SPARES
# After the repair, so that the spine's repeaters and the port buffers are
# covered too, and on the legalised placement, since repair leaves some
# buffers over the partitions. The groups keep clear of the fixed ties.
detailed_placement
insert_spares $block 140.0 140.0
report_design_area

save_stage 3_3_resize.odb
