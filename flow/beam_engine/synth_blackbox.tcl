# Without the partition's views (CI), its black box comes from the RTL, and
# slang hands every instance the module's local parameters, which no netlist
# reader takes. They are dropped here, after the sources are read.
set names {}
foreach line [split [tee -q -s result.string dump t:beam_partition] \n] {
  if {[regexp {^\s*parameter\s+\\(\S+)} $line -> name]} {
    dict set names $name 1
  }
}
foreach name [dict keys $names] {
  setparam -unset $name t:beam_partition
}
