# equivalence of each ECO round's netlist with the frozen base netlist, in eqcheck
ECO_EQUIV := EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) tclsh tools/equiv_netlists.tcl

$(ECO_DIR)/%/equiv.txt: $(ECO_DIR)/%/gbb_routed.def $(ECO_BASE)/gbb_routed.v tools/equiv_netlists.tcl
	$(ECO_EQUIV) $(ECO_BASE)/gbb_routed.v $(@D)/gbb_routed.v $(@D)/equiv 2>&1 | tee $@

# the low-power stepping: its placed and its final netlist, each proved against the patched RTL
.PHONY: lp-equiv-place
lp-equiv-place:
	DESIGN_JSON=design_lp.json $(EQUIV) $(LP_DIR)/3_place.v $(LP_DIR)/synth/stages $(LP_DIR)/equiv_place scan 2>&1 | \
	  tee $(LP_DIR)/equiv_place.txt

$(LP_DIR)/equiv_rtl.txt: $(LP_DIR)/gbb.gds
	DESIGN_JSON=design_lp.json $(EQUIV) $(LP_DIR)/gbb_routed.v $(LP_DIR)/synth/stages $(LP_DIR)/equiv_rtl scan 2>&1 | tee $@


# the steppings on the base's floorplan: each final netlist proved against its patched RTL
# $(call stepping_equiv,design name,folder)
define stepping_equiv
$(2)/equiv_rtl.txt: $(2)/gbb.gds
	DESIGN_JSON=design_$(1).json $$(EQUIV) $(2)/gbb_routed.v $(2)/synth/stages $(2)/equiv_rtl scan 2>&1 | tee $$@
endef

$(eval $(call stepping_equiv,fix,$(FIX_DIR)))
$(eval $(call stepping_equiv,metal,$(METAL_DIR)))
$(eval $(call stepping_equiv,capture_fix,$(CAPFIX_DIR)))
