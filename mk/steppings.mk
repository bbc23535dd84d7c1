# steppings gbb_fix (gap wait timeout), gbb_metal (its ID stepping) and gbb_capture_fix (stepping 0x03): each a
# new layout of its patched RTL at 7.41 ns on the base's floorplan and pins, with spare clusters as gbb_lp
FIX_DIR ?= build/fix
METAL_DIR ?= build/metal
CAPFIX_DIR ?= build/capture_fix
FIX_SRC := $(FIX_DIR)/src
METAL_SRC := $(METAL_DIR)/src
CAPFIX_SRC := $(CAPFIX_DIR)/src
FIX_PATCHES := eco/fix/core_regs.patch eco/fix/tb.patch eco/fix/model.patch
METAL_PATCHES := eco/metal/core_regs.patch eco/metal/tb.patch eco/metal/model.patch
CAPFIX_PATCHES := eco/capture_fix/core_regs.patch eco/capture_fix/tb.patch eco/capture_fix/model.patch \
  eco/capture_fix/directed.patch
# the layouts' folders, which the hand-off, the low-power stepping and the records name
FIX_LAST := $(FIX_DIR)
METAL_LAYOUT := $(METAL_DIR)
CAPFIX_LAYOUT := $(CAPFIX_DIR)
STEPPING_SCRIPTS := flow/stepping/after_clock_tree.tcl eco/fix_spares.tcl flow/lp/after_close_repair.tcl
# fill on gbb_fix's outline keeps the kit's 0.42 um on Metal2, since with the project's 0.6 um one 800 um
# window of Metal2 held only 24.9 to 25.6% on these layouts against the kit's 25%
STEPPING_FILL_RULES := flow/stepping/fill_rules.json

# gbb_metal adds the dump channel's keep-out to the steppings' settings
stepping_settings = $(if $(filter metal,$(1)),flow/stepping/metal_settings.tcl,flow/stepping/settings.tcl)
stepping_scripts = $(STEPPING_SCRIPTS)$(if $(filter metal,$(1)), flow/stepping/settings.tcl flow/stepping/dump_channel.tcl)

# $(call stepping_make,design name,folder,sign-off name)
stepping_make = $(MAKE) DESIGN_JSON=design_$(1).json SYNTH_DIR=$(2)/synth NETLIST=$(2)/synth/gbb_synth.v \
  LAYOUT_DIR=$(2) DERIVATIVE_SETTINGS=$(call stepping_settings,$(1)) DERIVATIVE_SCRIPTS="$(call stepping_scripts,$(1))" \
  SIGNOFF_CONFIG=signoff/gbb_$(3).toml FILL_PERIOD=7.41 FILL_RULES=$(STEPPING_FILL_RULES) \
  FINAL_ROUND=flow/stepping/final_round.tcl

# patched copies of the RTL, testbench, model and tests, which the base's files never see
# $(call stepping_sources,folder,patches)
define stepping_sources
$(1)/sources.inputs: FORCE
	@$$(call content_stamp,$$(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/* tests/compact/*.sv) $(2))

$(1)/applied: $(1)/sources.inputs
	rm -rf $(1)/rtl $(1)/tb $(1)/model $(1)/tests
	mkdir -p $(1) && cp -r rtl tb model tests $(1)/
	for patch in $(2); do patch -p1 -s -d $(1) --no-backup-if-mismatch < $$$$patch || exit 1; done
	touch $$@
endef

$(eval $(call stepping_sources,$(FIX_SRC),$(FIX_PATCHES)))
$(eval $(call stepping_sources,$(METAL_SRC),$(FIX_PATCHES) $(METAL_PATCHES)))
$(eval $(call stepping_sources,$(CAPFIX_SRC),$(FIX_PATCHES) $(METAL_PATCHES) $(CAPFIX_PATCHES)))

.PHONY: fix-sources metal-sources capfix-sources fix-model metal-model capfix-model
fix-sources: $(FIX_SRC)/applied
metal-sources: $(METAL_SRC)/applied
capfix-sources: $(CAPFIX_SRC)/applied

# the reference model's checks on each patched copy
fix-model: $(FIX_SRC)/applied
	cd $(FIX_SRC) && python3 model/test_model.py

metal-model: $(METAL_SRC)/applied
	cd $(METAL_SRC) && python3 model/test_model.py

capfix-model: $(CAPFIX_SRC)/applied
	cd $(CAPFIX_SRC) && python3 model/test_model.py

# synthesis, placement and the whole layout of each
# $(call stepping_targets,short name,design name,folder,sources,sign-off name)
define stepping_targets
.PHONY: $(1) $(1)-synth $(1)-place $(1)-global-route $(1)-check-floorplan signoff-$(1) own-checks-$(1)
$(1)-synth: $(4)/applied
	$$(call stepping_make,$(2),$(3),$(5)) synth

$(1)-place: $(1)-synth
	$$(call stepping_make,$(2),$(3),$(5)) place

$(1)-global-route: $(1)-synth
	$$(call stepping_make,$(2),$(3),$(5)) global-route

$(1): $(1)-synth
	$$(call stepping_make,$(2),$(3),$(5)) $$($(1)_LAYOUT_ARGS) gds

$(1)-check-floorplan: $(1)-place
	python3 scripts/check_floorplan.py --floorplan $(3)/1_floorplan.def --placed $(3)/3_place.def \
	  --chains $(3)/scan_chains.tsv --settings flow/settings.tcl --settings flow/stepping/settings.tcl

own-checks-$(1): $(1)
	DERIVATIVE_SETTINGS=$$(abspath flow/stepping/settings.tcl) $$(MAKE) own-checks LAYOUT_DIR=$(3) OWN_PERIOD=7.41 \
	  OWN_SPEF=$(3)/7_round.spef OWN_PARASITICS=$(3)/round_parasitics/parasitics OWN_DESIGN=design_$(2).json \
	  OWN_TARGET_ARGS="--settings flow/settings.tcl --settings flow/stepping/settings.tcl"

NEEDS_$(1) := $$(ECO_NEEDS) patch
NEEDS_$(1)-synth := $$(SYNTH_NEEDS) patch
NEEDS_$(1)-place := $$(LAYOUT_NEEDS) patch
NEEDS_$(1)-check-floorplan := $$(LAYOUT_NEEDS) patch
NEEDS_signoff-$(1) := $$(ECO_NEEDS) patch
NEEDS_own-checks-$(1) := $$(ECO_NEEDS) patch
endef

# stepping 0x03's closing stage left one buffer 4 fF over its load limit at sign-off, so its final round
# repairs loads first
capfix_LAYOUT_ARGS := FINAL_LOAD_REPAIR=1

$(eval $(call stepping_targets,fix,fix,$(FIX_DIR),$(FIX_SRC),fix))
$(eval $(call stepping_targets,metal,metal,$(METAL_DIR),$(METAL_SRC),metal))
$(eval $(call stepping_targets,capfix,capture_fix,$(CAPFIX_DIR),$(CAPFIX_SRC),capture_fix))

# sign-off, with the final netlist proved against the patched RTL first; gbb_metal and gbb_capture_fix keep
# gbb_fix's outline and pins
signoff-fix: fix $(FIX_DIR)/equiv_rtl.txt
	signoff run signoff/gbb_fix.toml -j 8 $(SIGNOFF_FLAGS)

signoff-metal: metal $(METAL_DIR)/equiv_rtl.txt
	signoff run signoff/gbb_metal.toml -j 8 $(SIGNOFF_FLAGS)

signoff-capfix: capfix $(CAPFIX_DIR)/equiv_rtl.txt
	signoff run signoff/gbb_capture_fix.toml -j 8 $(SIGNOFF_FLAGS)

NEEDS_fix-sources := patch
NEEDS_metal-sources := patch
NEEDS_capfix-sources := patch
NEEDS_fix-model := patch python3
NEEDS_metal-model := patch python3
NEEDS_capfix-model := patch python3

# stepping 0x03's extra benches on its copy; DIRECTED_TOP picks one bench and DIRECTED_PLUSARGS one run of it
.PHONY: capfix-directed capfix-negative capfix-directed-netlist
CAPFIX_FAULT := tests/faults/capture_fix/stop_term_revert.patch

capfix-directed: $(CAPFIX_SRC)/applied
	$(PYTHON_EXE) scripts/directed_bench.py --config signoff/gbb_capture_fix.toml --work $(CAPFIX_DIR)/directed \
	  $(if $(DIRECTED_TOP),--top $(DIRECTED_TOP)) $(if $(DIRECTED_PLUSARGS),--plusargs "$(DIRECTED_PLUSARGS)") \
	  $(if $(CAPFIX_DIRECTED_PATCH),--patch $(CAPFIX_DIRECTED_PATCH))

# The stop-on-sample bench on a copy with only the capture term reverted, whose ID still reads stepping 0x03.
# The bench run is expected to fail, so its exit code is not used, and the judge passes only if each
# keep-mode stop on a sample fails on a capture figure and no run fails on ID.
capfix-negative: $(CAPFIX_SRC)/applied
	rm -rf $(CAPFIX_DIR)/negative
	$(PYTHON_EXE) scripts/directed_bench.py --config signoff/gbb_capture_fix.toml --work $(CAPFIX_DIR)/negative \
	  --top capture_stop_tb --patch $(CAPFIX_FAULT) || true
	$(PYTHON_EXE) scripts/capfix_negative.py $(CAPFIX_DIR)/negative

NEEDS_capfix-directed := $(SIM_TOOL) $(PYTHON_EXE) patch env:PDK_ROOT dir:$(PDK_ROOT)/ihp-sg13g2/libs.ref
NEEDS_capfix-negative := $(NEEDS_capfix-directed)

# the same benches on a netlist of the stepping, by default its final routed one
CAPFIX_NETLIST ?= $(CAPFIX_DIR)/gbb_routed.v

capfix-directed-netlist: $(CAPFIX_SRC)/applied
	$(PYTHON_EXE) scripts/directed_bench.py --config signoff/gbb_capture_fix.toml --work $(CAPFIX_DIR)/directed_netlist \
	  --netlist $(CAPFIX_NETLIST) --timeout 1800

NEEDS_capfix-directed-netlist := $(NEEDS_capfix-directed)

# Metal3 and Metal5 over gbb_metal's dump pair, its channel and the logic at the channel's west mouth
METAL_CHANNEL_PICTURE := doc/images/gbb_metal_dump_channel.png
.PHONY: metal-picture
metal-picture: $(METAL_CHANNEL_PICTURE)

$(METAL_CHANNEL_PICTURE): $(METAL_DIR)/7_close.odb flow/picture.tcl scripts/png_palette.py
	LAYOUT=$(abspath $(METAL_DIR))/gbb_routed.def IMAGE=$(abspath $(METAL_DIR))/dump_channel.ppm \
	  AREA="1250 0 2297 430" IMAGE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl 2>&1 | tee $(METAL_DIR)/dump_channel_picture.log
	$(PALETTE) --colours 32 $(METAL_DIR)/dump_channel.ppm $@
