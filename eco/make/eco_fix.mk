# Outside the build: the ECO of this stepping up to release 1.7, which ran last at commit 74da299, where it was
# included from the Makefile. The stepping is now a new layout (mk/steppings.mk).
# functional ECO revision gbb_fix: the gap wait timeout patched into the closed base, then timing rounds
# at 7.41 ns and fill, each stage in a folder of its own
FIX_DIR ?= build/fix
FIX_SRC := $(FIX_DIR)/src
FIX_SYNTH_DIR := $(FIX_DIR)/synth
FIX_SYNTH_NETLIST := $(FIX_SYNTH_DIR)/gbb_synth.v
FIX_PATCHES := eco/fix/core_regs.patch eco/fix/tb.patch eco/fix/model.patch
FIX_ROUNDS := 0 $(sort $(patsubst eco/fix_round_%.tcl,%,$(wildcard eco/fix_round_[0-9]*.tcl)))
FIX_LAST := $(FIX_DIR)/round_$(lastword $(FIX_ROUNDS))
FIX_INPUTS := eco/round_steps.tcl $(STAGE_INPUTS)
fix_spef = $(FIX_DIR)/round_$(1)/parasitics_run/parasitics/slow_1p08V_125C.spef
# registers whose data input the patch changes; the new registers are found by name
FIX_CHANGED := 'u_regs\.irq' 'u_regs\.xfer_rdata\[([0-7]|14)\]'
FIX_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: eco-fix fix-sources fix-model fix-except signoff-fix own-checks-fix

eco-fix: $(FIX_LAST)/gbb.gds \
  $(foreach round,$(filter-out 0,$(FIX_ROUNDS)),$(FIX_DIR)/round_$(round)/check.txt $(FIX_DIR)/round_$(round)/equiv.txt) \
  $(FIX_DIR)/equiv_rtl.txt $(FIX_DIR)/equiv_base.txt $(FIX_DIR)/change_report.txt \
  $(call fix_spef,$(lastword $(FIX_ROUNDS)))

signoff-fix: eco-fix
	signoff run signoff/gbb_fix.toml -j 8 -D layout=$(FIX_LAST) -D base=$(ECO_BASE) $(SIGNOFF_FLAGS)

# patched copies of the RTL, testbench and model, which the frozen files never see
fix-sources: $(FIX_SRC)/applied

$(FIX_SRC)/sources.inputs: FORCE
	@$(call content_stamp,$(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*) $(FIX_PATCHES))

# synthesis reruns only when the patched RTL's content changes
$(FIX_SRC)/rtl.inputs: $(FIX_SRC)/applied FORCE
	@$(call content_stamp,$(FIX_SRC)/rtl/*.sv)

# the reference model's checks on its patched copy
fix-model: $(FIX_SRC)/applied
	cd $(FIX_SRC) && python3 model/test_model.py

$(FIX_SRC)/applied: $(FIX_SRC)/sources.inputs
	rm -rf $(FIX_SRC)/rtl $(FIX_SRC)/tb $(FIX_SRC)/model $(FIX_SRC)/tests
	cp -r rtl tb model tests $(FIX_SRC)/
	for patch in $(FIX_PATCHES); do patch -p1 -s -d $(FIX_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# the patch: cones of the new and changed registers copied into the base's closed database
$(FIX_DIR)/round_0/edits.tcl: $(FIX_SYNTH_NETLIST) $(SYNTH_NETLIST) scripts/fix_cones.py
	mkdir -p $(@D)
	python3 scripts/fix_cones.py --base $(SYNTH_NETLIST) --patched $(FIX_SYNTH_NETLIST) --liberty $(FIX_LIBERTY) \
	  --changed $(FIX_CHANGED) --output $@.new --report $(@D)/cones.txt && mv $@.new $@

$(FIX_DIR)/round_0/patch.inputs: $(FIX_DIR)/round_0/edits.tcl $(ECO_BASE)/7_close.odb eco/fix_patch.tcl \
  eco/fix_spares.tcl FORCE
	@$(call content_stamp,$(FIX_DIR)/round_0/edits.tcl $(ECO_BASE)/gbb_routed.def $(ECO_BASE)/scan_chains.tsv \
	  eco/fix_patch.tcl eco/fix_spares.tcl $(FIX_INPUTS))

# the patch stage times nothing, so it is given no parasitics
$(FIX_DIR)/round_0/gbb_routed.def: $(FIX_DIR)/round_0/patch.inputs
	start=$$(date +%s) && \
	export ECO_DATABASE=$(abspath $(ECO_BASE))/7_close.odb ECO_SPEF_DIR=none \
	  FIX_EDITS=$(abspath $(FIX_DIR))/round_0/edits.tcl FIX_CHAINS=$(abspath $(ECO_BASE))/scan_chains.tsv \
	  RESULTS=$(abspath $(FIX_DIR))/round_0 && \
	{ $(LAYOUT) eco/fix_patch.tcl > $(FIX_DIR)/round_0/fix_patch.log 2>&1 || { tail -n 20 $(FIX_DIR)/round_0/fix_patch.log; exit 1; }; } && \
	echo "round_0 $$(( $$(date +%s) - start )) s" >> $(FIX_DIR)/runtime.txt

# sign-off's own parasitics of each step at 7.41 ns, and the count of slack and electrical items that it fails
$(FIX_DIR)/%/parasitics_run/parasitics/slow_1p08V_125C.spef: $(FIX_DIR)/%/gbb_routed.def scripts/eco_misses.py \
  signoff/gbb_fix.toml | $(FIX_SRC)/applied $(FIX_SYNTH_NETLIST)
	signoff run signoff/gbb_fix.toml --only parasitics,slack,electrical -j $(THREADS) -D layout=$(FIX_DIR)/$* \
	  -D final_def=gbb_routed.def -D base=$(ECO_BASE) --out $(FIX_DIR)/$*/parasitics_run > $(FIX_DIR)/$*/parasitics_run.log 2>&1 || \
	  [ $$? -eq 1 ]
	$(PYTHON_EXE) scripts/eco_misses.py $(FIX_DIR)/$*/parasitics_run/report.json > $(FIX_DIR)/$*/misses.txt

.PRECIOUS: $(FIX_DIR)/%/gbb_filled.def $(FIX_DIR)/%/parasitics_run/parasitics/slow_1p08V_125C.spef

$(FIX_DIR)/%/gbb_filled.def: $(FIX_DIR)/%/gbb_routed.def $(FIX_DIR)/%/parasitics_run/parasitics/slow_1p08V_125C.spef \
  flow/fill.tcl flow/fill_rules.json $(STAGE_INPUTS)
	export RESULTS=$(abspath $(@D)) FILL_DATABASE=$(abspath $(@D))/gbb_routed.odb FILL_PERIOD=7.41 \
	  CROSSING_BOUND=7.41 FILL_SPEF=$(abspath $(@D))/parasitics_run/parasitics/slow_1p08V_125C.spef && \
	  $(LAYOUT) flow/fill.tcl > $(@D)/8_fill.log 2>&1 || { tail -n 20 $(@D)/8_fill.log; exit 1; }

$(FIX_DIR)/%/gbb.gds: $(FIX_DIR)/%/gbb_filled.def scripts/merge_gds.py scripts/activ_fill.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --activ-fill --output $@ 2>&1 | tee $(@D)/gds.log

# the cells that a timing round may change: the change's cone, the cells on its nets, and the patch stage's
# electrical misses at sign-off, each with the buffer chains through it
$(FIX_DIR)/round_0/scope.txt: $(FIX_DIR)/round_0/gbb_routed.def $(call fix_spef,0) scripts/fix_report.py \
  scripts/fix_cones.py
	python3 scripts/fix_report.py --scope --base $(ECO_BASE)/gbb_routed.v --final $(FIX_DIR)/round_0/gbb_routed.v \
	  --liberty $(FIX_LIBERTY) --patch $(FIX_DIR)/round_0/patch.tsv --changed $(FIX_CHANGED) \
	  --electrical $(FIX_DIR)/round_0/parasitics_run/timing --output $@.new && mv $@.new $@

# timing round N repairs step N - 1, under the ECO revision's rules, within the scope of the change
define fix_round
$(FIX_DIR)/round_$(1)/round.inputs: $(FIX_DIR)/round_$(2)/gbb_routed.def $(call fix_spef,$(2)) \
  $(FIX_DIR)/round_0/scope.txt eco/fix_round_$(1).tcl $(FIX_INPUTS) FORCE
	@$$(call content_stamp,$(FIX_DIR)/round_$(2)/gbb_routed.def $(FIX_DIR)/round_0/scope.txt eco/fix_round_$(1).tcl \
	  $(FIX_INPUTS))

$(FIX_DIR)/round_$(1)/gbb_routed.def: $(FIX_DIR)/round_$(1)/round.inputs
	start=$$$$(date +%s) && \
	export ECO_DATABASE=$(abspath $(FIX_DIR)/round_$(2))/gbb_routed.odb \
	  ECO_SPEF_DIR=$(abspath $(FIX_DIR)/round_$(2))/parasitics_run/parasitics \
	  ECO_MISSES=$(abspath $(FIX_DIR)/round_$(2))/misses.txt FIX_SCOPE=$(abspath $(FIX_DIR))/round_0/scope.txt \
	  RESULTS=$(abspath $(FIX_DIR)/round_$(1)) && \
	$(LAYOUT) eco/fix_round_$(1).tcl > $(FIX_DIR)/round_$(1)/fix_round_$(1).log 2>&1 && \
	echo "round_$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(FIX_DIR)/runtime.txt

$(FIX_DIR)/round_$(1)/check.txt: $(FIX_DIR)/round_$(1)/gbb_routed.def $(FIX_DIR)/round_$(2)/gbb_routed.def \
  scripts/check_eco_round.py
	$(PYTHON_EXE) scripts/check_eco_round.py --previous $(FIX_DIR)/round_$(2)/gbb_routed.def \
	  --round $(FIX_DIR)/round_$(1)/gbb_routed.def --start $(ECO_BASE)/gbb_routed.def 2>&1 | tee $$@

$(FIX_DIR)/round_$(1)/equiv.txt: $(FIX_DIR)/round_$(1)/gbb_routed.def $(FIX_DIR)/round_$(2)/gbb_routed.def
	$$(ECO_EQUIV) $(FIX_DIR)/round_$(2)/gbb_routed.v $(FIX_DIR)/round_$(1)/gbb_routed.v $(FIX_DIR)/round_$(1)/equiv 2>&1 | tee $$@
endef

$(foreach round,$(filter-out 0,$(FIX_ROUNDS)),$(eval $(call fix_round,$(round),$(word $(round),$(FIX_ROUNDS)))))

# the patched layout against the base, with the new registers held at 0: every old register and output
# must be as in the base
$(FIX_DIR)/round_0/held.v: $(FIX_DIR)/round_0/gbb_routed.def $(FIX_DIR)/round_0/edits.tcl scripts/fix_hold.py
	python3 scripts/fix_hold.py --netlist $(FIX_DIR)/round_0/gbb_routed.v --patch $(FIX_DIR)/round_0/patch.tsv \
	  --output $@

$(FIX_DIR)/equiv_base.txt: $(FIX_DIR)/round_0/held.v $(ECO_BASE)/gbb_routed.v
	$(ECO_EQUIV) $(ECO_BASE)/gbb_routed.v $(FIX_DIR)/round_0/held.v $(FIX_DIR)/equiv_base 2>&1 | tee $@

# the revision's own checks on its last round, with its own scan chains
own-checks-fix: eco-fix
	$(MAKE) own-checks LAYOUT_DIR=$(FIX_LAST) OWN_CHECKS_DIR=$(FIX_LAST)/own_checks \
	  OWN_CHAINS=$(FIX_DIR)/round_0/scan_chains.tsv OWN_SPEF=$(call fix_spef,$(lastword $(FIX_ROUNDS))) \
	  OWN_PARASITICS=$(FIX_LAST)/parasitics_run/parasitics OWN_PERIOD=7.41 OWN_BOUND=7.41 \
	  OWN_DESIGN=design_fix.json

# every cell added, removed or changed, each with the cone of the change that holds it
$(FIX_DIR)/change_report.txt: $(FIX_LAST)/gbb_routed.def $(call fix_spef,0) scripts/fix_report.py scripts/fix_cones.py
	python3 scripts/fix_report.py --base $(ECO_BASE)/gbb_routed.v --final $(FIX_LAST)/gbb_routed.v --liberty $(FIX_LIBERTY) \
	  --patch $(FIX_DIR)/round_0/patch.tsv --rounds $(foreach round,$(filter-out 0,$(FIX_ROUNDS)),$(FIX_DIR)/round_$(round)/changes.tsv) \
	  --changed $(FIX_CHANGED) --electrical $(FIX_DIR)/round_0/parasitics_run/timing \
	  --output $(FIX_DIR)/change_report.tsv 2>&1 | tee $@

# the [frozen] part of the revision's sign-off configuration, renewed by hand after the patch or a round changes
fix-except: $(FIX_LAST)/gbb_routed.def
	python3 scripts/fix_except.py --patch $(FIX_DIR)/round_0/patch.tsv \
	  --rounds $(foreach round,$(filter-out 0,$(FIX_ROUNDS)),$(FIX_DIR)/round_$(round)/changes.tsv) \
	  --output signoff/gbb_fix_frozen.toml

# where the spare cells lie, for the record
SPARE_PICTURE := doc/images/gbb_fix_spares.png
.PHONY: spare-picture
spare-picture: $(FIX_LAST)/gbb_routed.def scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py --def $(FIX_LAST)/gbb_routed.def --spares $(FIX_DIR)/round_0/spares.tsv \
	  --macro-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef --output $(SPARE_PICTURE)
