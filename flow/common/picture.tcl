source [file join [file dirname [info script]] kit.tcl]

read_lef $kit_tech_lef
foreach flavour $::env(FLOW_FLAVOURS) {
  read_lef [kit_cell_lef $flavour]
}
foreach lef [kit_macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution 0.1 $::env(PICTURE_PNG)
