if {[info exists ::env(PLATFORM_DIR)]} {
  set kit_dir $::env(PLATFORM_DIR)
} else {
  set kit_dir $::env(FLOW_HOME)/platforms/asap7
}
set kit_lib_dir $kit_dir/lib/NLDM
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_rc_script $kit_dir/setRC.tcl
set kit_rcx_rules $kit_dir/rcx_patterns.rules

# corners by role, as the libraries name them
set kit_corners {slow SS fast FF typical TT}

# cell names end in the flavour's tag, as INVx2_ASAP7_75t_SL
set kit_tags {RVT R LVT L SLVT SL}
set kit_site asap7sc7p5t
set kit_tap_cell TAPCELL_ASAP7_75t_R
set kit_tie_high {TIEHIx1_ASAP7_75t_R H}
set kit_tie_low {TIELOx1_ASAP7_75t_R L}
set kit_port_driver BUFx2_ASAP7_75t_R
set kit_fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# DFFHQx4 has no scan twin, and the scan flops come in after the floorplan.
# Latches and flops with an asynchronous set or clear have no scan twin either.
set kit_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHLx* DLLx*}
# the delay cells are kept for hold repair behind the clock tree
set kit_delay_cells {HB*}
set kit_clock_gates {ICG*}

set kit_macros {fakeram_256x128 fakeregfile_32x46}

# layout
set kit_layout_tech $kit_dir/KLayout/asap7.lyt
set kit_cell_gds [glob $kit_dir/gds/asap7sc7p5t_28_*_220121a.gds]
# the fakerams and fakeregfiles ship no layout
set kit_empty_cells {fake.*}

proc kit_cell_lef {flavour} {
  global kit_dir kit_tags
  return $kit_dir/lef/asap7sc7p5t_28_[dict get $kit_tags $flavour]_1x_220121a.lef
}

# corner is SS, TT or FF
proc kit_liberty {corner flavour} {
  global kit_lib_dir
  set files {}
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend files $kit_lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release.lib.gz
  }
  lappend files $kit_lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  return $files
}

# the macros' views are typical only and serve every corner
proc kit_macro_lefs {} {
  global kit_dir kit_macros
  lmap macro $kit_macros { string cat $kit_dir/lef/$macro.lef }
}

proc kit_macro_liberty {} {
  global kit_lib_dir kit_macros
  lmap macro $kit_macros { string cat $kit_lib_dir/$macro.lib }
}
