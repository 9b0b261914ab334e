source [file join [file dirname [info script]] common.tcl]
load_stage 2_3_pin_place.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Every flop takes its scan twin, with the same pins plus SCD and SCE. odb
# swaps only masters with equal pin lists, so each flop is made again under
# its own name with its connections. The
# reset synchroniser's stages stay plain: they are the flops whose reset pin
# is on rst_n itself, and a chain through them would break the synchroniser.
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set reset_net [[$block findBTerm rst_n] getNet]
set enable_net [[$block findBTerm scan_enable] getNet]

set replaced 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} {
    continue
  }
  if {[[$inst findITerm RESET_B] getNet] eq $reset_net} {
    lappend kept [$inst getName]
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $enable_net
  incr replaced
}
puts "scan flops: $replaced, kept plain: [llength $kept] ([join $kept {, }])"
if {$replaced == 0} {
  error "no flop was replaced"
}

save_stage 2_4_scan_replace.odb
