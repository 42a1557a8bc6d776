# The top's netlist comes from the common rule, run through tools/synth_top.tcl,
# which reads the banks as black boxes.
build/flow/rmc_top/synth.v: SYNTH := $(SYNTH) tools/synth_top.tcl
build/flow/rmc_top/synth.v: export SYNTH_BLACKBOXES = $(rmc_top_BLACKBOXES)

# the present RTL's netlist for sign-off's equivalence with the ECO's layout,
# made the same way
build/flow/rmc_top_eco/synth.v: SYNTH := $(SYNTH) tools/synth_top.tcl
build/flow/rmc_top_eco/synth.v: export SYNTH_BLACKBOXES = $(rmc_top_eco_BLACKBOXES)
