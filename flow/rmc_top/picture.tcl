source flow/common/kit.tcl

read_lef $kit_tech_lef
foreach flavour $::env(FLOW_FLAVOURS) {
  read_lef [kit_cell_lef $flavour]
}
read_lef $::env(BANK_LEF)
read_def $::env(PICTURE_DEF)

# cells are drawn only above a pixel or so, so the picture is taken fine
# and scaled down afterwards
set hidden {Nets/Signal Nets/Clock Nets/Power Nets/Ground}
if {[info exists ::env(PICTURE_SHOW)]} {
  set hidden [lmap item $hidden { expr {$item in $::env(PICTURE_SHOW) ? [continue] : $item} }]
}
set options [concat {*}[lmap item $hidden { list -display_option [list $item false] }]]
save_image -resolution 0.1 {*}$options $::env(PICTURE_PNG)
