source [file join [file dirname [info script]] common.tcl]
load_stage 2_4_scan_replace.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# TopMetal2 straps run the whole width of the die and become its supply pins
# at the west and east edges, where the receiver die's grid feeds them. The
# top's own cells hang from TopMetal1 straps over the strips and the spine.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_stripe -grid top -layer TopMetal2 -width 10.00 -spacing 8.90 -pitch 37.80 -offset 9.45 -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# PARTITIONS
# A partition's supply pins are its TopMetal1 straps: vias from the top's
# TopMetal2 straps join them, and nothing else of the top is drawn there.
define_pdn_grid -macro -name partitions -cells beam_partition -voltage_domains CORE \
  -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# COARSE-DELAY BUFFERS
# The SRAMs' supply pins run upright on Metal4. Metal5 straps cross them, at a
# pitch that also reaches the short VDD! stretch at the pin edge, and meet the
# top's TopMetal1 straps.
define_pdn_grid -macro -name buffers -cells RM_IHPSG13_2P_512x32_c2_bm_bist -voltage_domains CORE \
  -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid buffers -layer Metal5 -width 2.20 -pitch 20.00 -offset 4.00
add_pdn_connect -grid buffers -layers {Metal4 Metal5}
add_pdn_connect -grid buffers -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_5_pdn.odb
