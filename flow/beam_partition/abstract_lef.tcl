read_db $::env(INPUT)

# Metal1 to Metal5 are blocked over the whole partition. TopMetal1 holds only
# the supply straps, which are pins, so its blanket obstruction is dropped and
# the top can route between the straps.
set lef $::env(OUTPUT)
write_abstract_lef -bloat_occupied_layers $lef
set handle [open $lef]
set text [read $handle]
close $handle
set obstruction {(\n *OBS\n(?:(?!\n *END)[^\n]*\n)*?) *LAYER TopMetal1 ;\n *RECT [^\n]*;\n}
if {![regsub $obstruction $text {\1} text]} {
  error "abstract_lef: no TopMetal1 obstruction in $lef"
}
set handle [open $lef w]
puts -nonewline $handle $text
close $handle
