source $::env(PARTITION_FLOW)/settings.tcl

# LIBERTY
define_corners slow fast
foreach lib $::env(PARTITION_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(PARTITION_FAST_LIBS) {
  read_liberty -corner fast $lib
}

# DATABASE
if {[file extension $::env(INPUT)] eq ".v"} {
  read_lef $::env(PARTITION_TECH_LEF)
  read_lef $::env(PARTITION_CELL_LEF)
  foreach lef $::env(PARTITION_SRAM_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(INPUT)
  link_design beam_partition
} else {
  read_db $::env(INPUT)
}

# CONSTRAINTS
# The scan controls stay free in the flow, so that shift paths are timed and get hold repair.
set ::flow_scan_free 1
read_sdc $::env(PARTITION_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_layer_rc -layer Metal5 {*}$metal5_rc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# CELLS KEPT OUT OF REPAIR
# The clock gates stay as the RTL placed them, and the kit marks these as unfit for mapping.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Worst setup slack at slow and hold slack at both corners, on one line of the log.
proc report_slack {stage note} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  puts [format "%s: setup %.3f ns at slow, hold %.3f ns at slow and %.3f ns at fast, %s" $stage \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::worst_slack_scene $slow min]] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] $note]
}
