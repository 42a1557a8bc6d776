source flow/common/kit.tcl

# a netlist and parasitics of one flow stage, for checks run before sign-off
foreach flavour {RVT LVT SLVT} {
  foreach liberty [kit_liberty SS $flavour] {
    read_liberty $liberty
  }
}
foreach liberty [kit_macro_liberty] {
  read_liberty $liberty
}
read_db $::env(VIEW_DB)
write_verilog $::env(VIEW_NETLIST)

# routed stages are extracted, earlier ones estimated from the placement
source $kit_rc_script
if {$::env(VIEW_ROUTED)} {
  extract_parasitics -ext_model_file $kit_rcx_rules
  write_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
}
