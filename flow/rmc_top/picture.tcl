source flow/common/kit.tcl

set stage $::env(PICTURE_STAGE)
set image $::env(PICTURE_FILE)

read_lef $kit_tech_lef
foreach flavour $::env(FLOW_FLAVOURS) {
  read_lef [kit_cell_lef $flavour]
}
read_lef $::env(BANK_LEF)
read_def build/flow/rmc_top/$stage.def

set hidden {Nets/Power Nets/Ground Nets/Signal Nets/Clock}
save_image -width 600 -display_option {{Heat Maps/Placement Density} true} {*}[concat {*}[lmap item $hidden { list -display_option [list $item false] }]] $image
