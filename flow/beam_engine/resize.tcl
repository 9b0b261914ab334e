source [file join [file dirname [info script]] common.tcl]
load_stage 3_2_scan_stitch.odb

# LEGALISATION
# Global placement leaves a few cells over the partitions. They are moved out
# before the repair, so that it buffers the wires they really have.
detailed_placement

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# ELECTRICAL REPAIR
# Repeaters at most 800 um apart, for the partitions' outputs that cross to the
# east strip (2 mm) and the status flags.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 800
size_buffers_for_load
report_design_area

save_stage 3_3_resize.odb
