# low-power stepping gbb_lp: gbb_metal's function with the power patch, a new layout at 7.41 ns on the
# base's floorplan, so that it drops into gbb_fix's place
LP_DIR ?= build/lp
LP_SRC := $(LP_DIR)/src
LP_PATCHES := eco/lp/power.patch eco/lp/core_regs.patch eco/lp/tb.patch eco/lp/model.patch
LP_MAKE = $(MAKE) DESIGN_JSON=design_lp.json SYNTH_DIR=$(LP_DIR)/synth NETLIST=$(LP_DIR)/synth/gbb_synth.v \
  LAYOUT_DIR=$(LP_DIR) DERIVATIVE_SETTINGS=flow/lp/settings.tcl SIGNOFF_CONFIG=signoff/gbb_lp.toml FILL_PERIOD=7.41

.PHONY: lp-sources lp-model lp-synth lp-place lp-global-route lp lp-check-floorplan

# gbb_metal's patched copies with the power patch on top
lp-sources: $(LP_SRC)/applied

$(LP_SRC)/sources.inputs: FORCE
	@$(call content_stamp,$(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*) $(FIX_PATCHES) $(METAL_PATCHES) $(LP_PATCHES))

$(LP_SRC)/applied: $(LP_SRC)/sources.inputs
	rm -rf $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/model $(LP_SRC)/tests
	cp -r rtl tb model tests $(LP_SRC)/
	for patch in $(FIX_PATCHES) $(METAL_PATCHES) $(LP_PATCHES); do \
	  patch -p1 -s -d $(LP_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

lp-model: $(LP_SRC)/applied
	cd $(LP_SRC) && python3 model/test_model.py

lp-synth: $(LP_SRC)/applied
	$(LP_MAKE) synth

lp-place: lp-synth
	$(LP_MAKE) place

lp-global-route: lp-synth
	$(LP_MAKE) global-route

lp: lp-synth
	$(LP_MAKE) gds

lp-check-floorplan: lp-place
	python3 scripts/check_floorplan.py --floorplan $(LP_DIR)/1_floorplan.def --placed $(LP_DIR)/3_place.def \
	  --chains $(LP_DIR)/scan_chains.tsv --settings flow/settings.tcl --settings flow/lp/settings.tcl
