# The ECO rules of gbb_fix, gbb_metal and gbb_capture_fix up to release 1.7, with eco/make/*.mk, which ran last at
# commit 74da299; outside the build, since these steppings are now new layouts
# the functional ECO revision: synthesis of the patched RTL copies with the base's settings, and the
# final netlist proved against that RTL
$(FIX_SYNTH_NETLIST): $(FIX_SRC)/rtl.inputs design_fix.json constraints/gbb_func.sdc constraints/gbb_common.sdc tools/synth.tcl
	mkdir -p $(FIX_SYNTH_DIR)
	DESIGN_JSON=design_fix.json N_LANES=$(N_LANES) CORE_PERIOD=$(SYNTH_PERIOD) SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_OUT=$(FIX_SYNTH_DIR) $(SYNTH_TOOL) tools/synth.tcl > $(FIX_SYNTH_DIR)/synth.log 2>&1

$(FIX_DIR)/equiv_rtl.txt: $(FIX_LAST)/gbb_routed.def $(FIX_SYNTH_NETLIST)
	DESIGN_JSON=design_fix.json $(EQUIV) $(FIX_LAST)/gbb_routed.v $(FIX_SYNTH_DIR)/stages $(FIX_DIR)/equiv_rtl scan 2>&1 | tee $@

# the metal-only revision: synthesis of its patched copies with the base's settings, and the final netlist
# proved against that RTL
$(METAL_SYNTH_NETLIST): $(METAL_SRC)/rtl.inputs design_metal.json constraints/gbb_func.sdc constraints/gbb_common.sdc tools/synth.tcl
	mkdir -p $(METAL_SYNTH_DIR)
	DESIGN_JSON=design_metal.json N_LANES=$(N_LANES) CORE_PERIOD=$(SYNTH_PERIOD) SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_OUT=$(METAL_SYNTH_DIR) $(SYNTH_TOOL) tools/synth.tcl > $(METAL_SYNTH_DIR)/synth.log 2>&1

$(METAL_DIR)/equiv_rtl.txt: $(METAL_LAYOUT)/gbb_routed.def $(METAL_SYNTH_NETLIST)
	DESIGN_JSON=design_metal.json $(EQUIV) $(METAL_LAYOUT)/gbb_routed.v $(METAL_SYNTH_DIR)/stages $(METAL_DIR)/equiv_rtl scan 2>&1 | tee $@

# the capture erratum fix: synthesis of its patched copies with the base's settings, and the final netlist
# proved against that RTL
$(CAPFIX_SYNTH_NETLIST): $(CAPFIX_SRC)/rtl.inputs design_capture_fix.json constraints/gbb_func.sdc constraints/gbb_common.sdc \
  tools/synth.tcl
	mkdir -p $(CAPFIX_SYNTH_DIR)
	DESIGN_JSON=design_capture_fix.json N_LANES=$(N_LANES) CORE_PERIOD=$(SYNTH_PERIOD) SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_OUT=$(CAPFIX_SYNTH_DIR) $(SYNTH_TOOL) tools/synth.tcl > $(CAPFIX_SYNTH_DIR)/synth.log 2>&1

# the rewired netlist before routing, and the final one
$(CAPFIX_DIR)/equiv_map.txt: $(CAPFIX_DIR)/patch/gbb_patched.def $(CAPFIX_SYNTH_NETLIST)
	DESIGN_JSON=design_capture_fix.json $(EQUIV) $(CAPFIX_DIR)/patch/gbb_patched.v $(CAPFIX_SYNTH_DIR)/stages \
	  $(CAPFIX_DIR)/equiv_map scan 2>&1 | tee $@

$(CAPFIX_DIR)/equiv_rtl.txt: $(CAPFIX_LAYOUT)/gbb_routed.def $(CAPFIX_SYNTH_NETLIST)
	DESIGN_JSON=design_capture_fix.json $(EQUIV) $(CAPFIX_LAYOUT)/gbb_routed.v $(CAPFIX_SYNTH_DIR)/stages \
	  $(CAPFIX_DIR)/equiv_rtl scan 2>&1 | tee $@
