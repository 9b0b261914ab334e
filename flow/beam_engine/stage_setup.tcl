source [file join [file dirname [info script]] common.tcl]

# Stage input after placement. The clock gates stay as the RTL placed them,
# and the kit marks the other cells as unfit for mapping. Signals and the
# clock route up to TopMetal1, TopMetal2 carries supply only.
proc load_routing_stage {odb} {
  load_stage $odb
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
}

set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Worst setup and hold slack at both corners, on one line of the log.
proc report_slack {stage note} {
  set line "$stage:"
  foreach scene {slow fast} {
    set corner [sta::find_scene $scene]
    append line [format " setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f) at %s," \
      [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $corner min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]] $scene]
  }
  puts "$line $note"
}
