# equivalence of a level's last netlist (NAME_NETLIST) with its RTL, with the
# scan enable held at 0 and the scan outputs taken off both sides
EQCHECK_ROOT = $(realpath build)/equivalence
kit_liberty = $(shell printf 'source flow/common/kit.tcl\nforeach flavour {$(1)} {puts [kit_liberty SS $$flavour]}\nputs [kit_macro_liberty]\n' | tclsh)

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one level down.
build/equivalence/%/pass: build/flow/%/synth.v tools/eqcheck.mk tools/eqcheck.yaml tools/eqcheck_netlist.tcl
	rm -rf $(EQCHECK_ROOT)/$* && mkdir -p $(EQCHECK_ROOT)/$*/in
	$(SYNTH) ref --top $* $(addprefix -G,$($*_PARAMETERS)) $(addprefix --lib ,$(call kit_liberty,$($*_FLAVOURS))) \
	  --remove-port scan_out -o $(EQCHECK_ROOT)/$*/in/ref.v $($*_RTL) > $(EQCHECK_ROOT)/$*/ref.log 2>&1 \
	  || { tail -20 $(EQCHECK_ROOT)/$*/ref.log; exit 1; }
	tclsh tools/eqcheck_netlist.tcl $($*_NETLIST) $(EQCHECK_ROOT)/$*/in/net.v scan_out
	cp -r build/flow/$*/stages $(EQCHECK_ROOT)/$*/in/st
	sed -e 's|@TOP@|$*|g' -e 's|@CLOCKS@|$(subst $(eval) ,$(comma) ,$($*_CLOCKS))|' \
	  -e "s|@LIBERTY@|$(foreach lib,$(call kit_liberty,$($*_FLAVOURS)),'$(lib)',)|" -e "s|,\]|]|" \
	  tools/eqcheck.yaml > $(EQCHECK_ROOT)/$*/job.yaml
	cd $(EQCHECK_ROOT)/$* && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -5 eqcheck.out; test $$status -eq 0
	touch $@

comma := ,
