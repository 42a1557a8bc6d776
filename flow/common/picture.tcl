source [file join [file dirname [info script]] kit.tcl]

read_lef $kit_tech_lef
foreach flavour $::env(FLOW_FLAVOURS) {
  read_lef [kit_cell_lef $flavour]
}
foreach lef [kit_macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and signal wires, with the supply straps, rails, fill and names left out
save_image -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_PNG)
