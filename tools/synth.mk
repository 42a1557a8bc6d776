SYNTH_SCRIPTS := tools/synth.tcl tools/synth.mk flow/common/kit.tcl

# build/flow/NAME/synth.v, from the level's settings NAME_RTL, NAME_SDC,
# NAME_FLAVOURS, NAME_PARAMETERS and NAME_RESETS, and NAME_TOP where the top
# module has another name
build/flow/%/synth.v: build/flow/%/synth.sum
	rm -rf $(@D)/stages
	SYNTH_TOP=$(or $($*_TOP),$*) SYNTH_OUT=$(@D) SYNTH_RTL="$($*_RTL)" SYNTH_SDC="$($*_SDC)" \
	SYNTH_FLAVOURS="$($*_FLAVOURS)" SYNTH_PARAMETERS="$($*_PARAMETERS)" SYNTH_RESETS="$($*_RESETS)" \
	THREADS=$(THREADS) $(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "^Note: \[FLOW-04[06]\]" $(@D)/synth.log
	! grep -h "\[SDC-002\]" $(@D)/synth.log
