# Outside the build: the ECO of this stepping up to release 1.7, which ran last at commit 74da299, where it was
# included from the Makefile. The stepping is now a new layout (mk/steppings.mk).
# metal-only erratum fix gbb_capture_fix (stepping 0x03): gbb_metal's function with the capture unit's
# window-sample term qualified by the stop, mapped onto spare cells of gbb_metal's unfilled routed database
CAPFIX_DIR ?= build/capture_fix
CAPFIX_SRC := $(CAPFIX_DIR)/src
CAPFIX_SYNTH_DIR := $(CAPFIX_DIR)/synth
CAPFIX_SYNTH_NETLIST := $(CAPFIX_SYNTH_DIR)/gbb_synth.v
CAPFIX_PATCHES := eco/capture_fix/core_regs.patch eco/capture_fix/tb.patch \
  eco/capture_fix/model.patch eco/capture_fix/directed.patch

.PHONY: capfix-sources capfix-model

# gbb_metal's patched copies with the fix on top
capfix-sources: $(CAPFIX_SRC)/applied

$(CAPFIX_SRC)/sources.inputs: FORCE
	@$(call content_stamp,$(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/* tests/compact/*.sv) $(FIX_PATCHES) \
	  $(METAL_PATCHES) $(CAPFIX_PATCHES))

$(CAPFIX_SRC)/rtl.inputs: $(CAPFIX_SRC)/applied FORCE
	@$(call content_stamp,$(CAPFIX_SRC)/rtl/*.sv)

capfix-model: $(CAPFIX_SRC)/applied
	cd $(CAPFIX_SRC) && python3 model/test_model.py

$(CAPFIX_SRC)/applied: $(CAPFIX_SRC)/sources.inputs
	rm -rf $(CAPFIX_SRC)/rtl $(CAPFIX_SRC)/tb $(CAPFIX_SRC)/model $(CAPFIX_SRC)/tests
	cp -r rtl tb model tests $(CAPFIX_SRC)/
	for patch in $(FIX_PATCHES) $(METAL_PATCHES) $(CAPFIX_PATCHES); do \
	  patch -p1 -s -d $(CAPFIX_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

CAPFIX_LAYOUT := $(CAPFIX_DIR)/route
CAPFIX_ROUTE_LAYERS ?= Metal2-Metal3
CAPFIX_SPEF := $(CAPFIX_LAYOUT)/parasitics_run/parasitics/slow_1p08V_125C.spef
METAL_PARASITICS := $(METAL_LAYOUT)/parasitics_run/parasitics

.PHONY: eco-capfix capfix-map capfix-timing signoff-capfix own-checks-capfix

eco-capfix: $(CAPFIX_LAYOUT)/gbb.gds $(CAPFIX_DIR)/equiv_map.txt $(CAPFIX_DIR)/equiv_rtl.txt $(CAPFIX_DIR)/gds_xor.txt \
  $(CAPFIX_DIR)/masks.txt $(CAPFIX_DIR)/timing/slack.txt $(CAPFIX_SPEF) $(CAPFIX_DIR)/instances.txt

signoff-capfix: eco-capfix
	signoff run signoff/gbb_capture_fix.toml -j 8 -D layout=$(CAPFIX_LAYOUT) -D start=$(FIX_LAST) $(SIGNOFF_FLAGS)

# the window-sample term found by simulating the routed netlist against the patched RTL's: the early net that,
# gated by the stop, gives every endpoint the patched function and reaches neither the seal nor the capturing
# flag; ID bit 8 goes back on gbb_fix's net and the XOR spare that gbb_metal put there is tied again
CAPFIX_QUALIFIER := u_regs.capture_stop
CAPFIX_BACK := u_regs.xfer_rdata[8]$$_DFFE_PP_:D:_002926_
CAPFIX_FREE := spare_35_xor2_1_0:X:metal_d_1:spare_35_low_2
capfix-map: $(CAPFIX_DIR)/map/edits.tcl

$(CAPFIX_DIR)/map/edits.tcl: $(CAPFIX_SYNTH_NETLIST) $(METAL_LAYOUT)/gbb_routed.def scripts/capture_fix_map.py \
  scripts/metal_map.py scripts/fix_cones.py mk/capture_fix.mk
	mkdir -p $(@D)
	python3 scripts/capture_fix_map.py --layout $(METAL_LAYOUT)/gbb_routed.v --patched $(CAPFIX_SYNTH_NETLIST) \
	  --liberty $(FIX_LIBERTY) --spares $(FIX_DIR)/round_0/spares.tsv --qualifier $(CAPFIX_QUALIFIER) \
	  --scope u_capture. --drive '$(CAPFIX_BACK)' --free $(CAPFIX_FREE) \
	  --avoid u_capture.win_seal u_regs.xfer_rdata[4] --output $@.new --report $(@D)/map.txt \
	  --candidates $(@D)/candidates.json --endpoints $(@D)/endpoints.txt --term $(@D)/term.txt && mv $@.new $@

# rewiring on gbb_metal's unfilled routed database
$(CAPFIX_DIR)/patch/patch.inputs: $(CAPFIX_DIR)/map/edits.tcl $(METAL_LAYOUT)/gbb_routed.def eco/capture_fix_patch.tcl FORCE
	@$(call content_stamp,$(CAPFIX_DIR)/map/edits.tcl $(METAL_LAYOUT)/gbb_routed.def eco/capture_fix_patch.tcl \
	  flow/settings.tcl)

$(CAPFIX_DIR)/patch/gbb_patched.def: $(CAPFIX_DIR)/patch/patch.inputs
	export CAPFIX_DATABASE=$(abspath $(METAL_LAYOUT))/gbb_routed.odb CAPFIX_EDITS=$(abspath $(CAPFIX_DIR))/map/edits.tcl \
	  RESULTS=$(abspath $(@D)) THREADS=$(THREADS) && \
	{ $(LAYOUT) eco/capture_fix_patch.tcl > $(@D)/patch.log 2>&1 || { tail -n 20 $(@D)/patch.log; exit 1; }; }

# slack of every endpoint that the term feeds, at both corners, before routing: gbb_metal with sign-off's
# parasitics, and the rewired database with those parasitics for the nets that it leaves alone and the
# placement estimate for the changed and new nets
CAPFIX_TIMING := $(CAPFIX_DIR)/timing
.SECONDARY: $(CAPFIX_TIMING)/unchanged_slow_1p08V_125C.spef $(CAPFIX_TIMING)/unchanged_fast_1p32V_m40C.spef
capfix-timing: $(CAPFIX_TIMING)/slack.txt

$(CAPFIX_TIMING)/unchanged_%.spef: $(CAPFIX_DIR)/patch/gbb_patched.def scripts/spef_without.py
	mkdir -p $(@D)
	python3 scripts/spef_without.py $(METAL_PARASITICS)/$*.spef $(CAPFIX_DIR)/patch/changed_nets.txt $@

$(CAPFIX_TIMING)/before_%.txt: $(CAPFIX_DIR)/map/edits.tcl eco/capture_fix_timing.tcl
	mkdir -p $(@D)
	export CAPFIX_TIMING_DATABASE=$(abspath $(METAL_LAYOUT))/gbb_routed.odb CAPFIX_CORNER=$(firstword $(subst _, ,$*)) \
	  CAPFIX_TIMING_SPEF=$(abspath $(METAL_PARASITICS))/$*.spef CAPFIX_TERM=$$(cat $(CAPFIX_DIR)/map/term.txt) CAPFIX_ENDPOINTS=$(abspath $(CAPFIX_DIR))/map/endpoints.txt \
	  CAPFIX_TIMING_REPORT=$(abspath $@) THREADS=4 && \
	{ $(LAYOUT) eco/capture_fix_timing.tcl > $(@D)/before_$*.log 2>&1 || { tail -n 20 $(@D)/before_$*.log; exit 1; }; }

$(CAPFIX_TIMING)/after_%.txt: $(CAPFIX_TIMING)/unchanged_%.spef eco/capture_fix_timing.tcl
	export CAPFIX_TIMING_DATABASE=$(abspath $(CAPFIX_DIR))/patch/gbb_patched.odb CAPFIX_CORNER=$(firstword $(subst _, ,$*)) \
	  CAPFIX_TIMING_SPEF=$(abspath $<) CAPFIX_TERM=capture_fix_gated CAPFIX_ENDPOINTS=$(abspath $(CAPFIX_DIR))/map/endpoints.txt \
	  CAPFIX_TIMING_REPORT=$(abspath $@) THREADS=4 && \
	{ $(LAYOUT) eco/capture_fix_timing.tcl > $(@D)/after_$*.log 2>&1 || { tail -n 20 $(@D)/after_$*.log; exit 1; }; }

CAPFIX_CORNERS := slow_1p08V_125C fast_1p32V_m40C
$(CAPFIX_TIMING)/slack.txt: $(foreach corner,$(CAPFIX_CORNERS),$(CAPFIX_TIMING)/before_$(corner).txt \
  $(CAPFIX_TIMING)/after_$(corner).txt) scripts/capture_fix_slack.py
	python3 scripts/capture_fix_slack.py $(foreach corner,$(CAPFIX_CORNERS),--corner $(corner) \
	  $(CAPFIX_TIMING)/before_$(corner).txt $(CAPFIX_TIMING)/after_$(corner).txt) > $@.new && mv $@.new $@; cat $@

# the same slacks on the routed fix with sign-off's parasitics for every net
$(CAPFIX_TIMING)/routed_%.txt: $(CAPFIX_SPEF) eco/capture_fix_timing.tcl
	export CAPFIX_TIMING_DATABASE=$(abspath $(CAPFIX_LAYOUT))/gbb_routed.odb CAPFIX_CORNER=$(firstword $(subst _, ,$*)) \
	  CAPFIX_TIMING_SPEF=$(abspath $(CAPFIX_LAYOUT))/parasitics_run/parasitics/$*.spef CAPFIX_TERM=capture_fix_gated \
	  CAPFIX_ENDPOINTS=$(abspath $(CAPFIX_DIR))/map/endpoints.txt CAPFIX_TIMING_REPORT=$(abspath $@) THREADS=4 && \
	{ $(LAYOUT) eco/capture_fix_timing.tcl > $(@D)/routed_$*.log 2>&1 || { tail -n 20 $(@D)/routed_$*.log; exit 1; }; }

$(CAPFIX_TIMING)/routed.txt: $(foreach corner,$(CAPFIX_CORNERS),$(CAPFIX_TIMING)/before_$(corner).txt \
  $(CAPFIX_TIMING)/routed_$(corner).txt) scripts/capture_fix_slack.py
	python3 scripts/capture_fix_slack.py $(foreach corner,$(CAPFIX_CORNERS),--corner $(corner) \
	  $(CAPFIX_TIMING)/before_$(corner).txt $(CAPFIX_TIMING)/routed_$(corner).txt) > $@.new && mv $@.new $@; cat $@

# the change report, after both revisions' own checks
.PHONY: capfix-report
capfix-report: $(CAPFIX_TIMING)/routed.txt
	python3 scripts/capture_fix_report.py --dir $(CAPFIX_DIR) --before $(METAL_LAYOUT)/own_checks/fill_timing.txt \
	  > $(CAPFIX_DIR)/report.txt.new && mv $(CAPFIX_DIR)/report.txt.new $(CAPFIX_DIR)/report.txt; cat $(CAPFIX_DIR)/report.txt

# the changed nets routed as in gbb_metal: moved pins leave their old net, whose wiring to them is cut back, the
# mux's output net is routed whole, and its inputs and the tie net join their nets as branches
$(CAPFIX_LAYOUT)/route.inputs: $(CAPFIX_DIR)/patch/gbb_patched.def scripts/held_def.py scripts/splice_def.py \
  scripts/def_geometry.py scripts/net_connectivity.py flow/held_route.tcl eco/metal_load.tcl FORCE
	@$(call content_stamp,$(CAPFIX_DIR)/patch/gbb_patched.def $(CAPFIX_DIR)/patch/changed_nets.txt scripts/held_def.py \
	  scripts/splice_def.py scripts/def_geometry.py scripts/net_connectivity.py flow/held_route.tcl \
	  eco/metal_load.tcl flow/settings.tcl)

# Cut back, the mux's tie net keeps only a via pad below Metal2's minimum area at the pin that stays tied, so
# that pin is joined again as a branch. The stop's nearest kept wire runs beside a clock wire, where a branch
# would land within the clock rule's spacing, so the stop is drawn anew.
CAPFIX_WHOLE := u_regs.capture_stop
CAPFIX_RELEASE := spare_22_low_2:spare_22_mux2_2_0:A1
$(CAPFIX_LAYOUT)/gbb_routed.def: $(CAPFIX_LAYOUT)/route.inputs
	python3 scripts/held_def.py $(CAPFIX_DIR)/patch/gbb_patched.def $(CAPFIX_DIR)/patch/changed_nets.txt $(@D)/scratch.def \
	  --plan $(@D)/plan.json --layers $(CAPFIX_ROUTE_LAYERS) --whole $(CAPFIX_WHOLE) --release $(CAPFIX_RELEASE) > $(@D)/held_def.log 2>&1; \
	  status=$$?; cat $(@D)/held_def.log; [ $$status -eq 0 ]
	export HELD_DEF=$(abspath $(@D))/scratch.def HELD_ROUTED=$(abspath $(@D))/scratch_routed.def \
	  HELD_LAYERS=$(CAPFIX_ROUTE_LAYERS) RESULTS=$(abspath $(@D)) THREADS=$(THREADS) && \
	{ $(LAYOUT) flow/held_route.tcl > $(@D)/held_route.log 2>&1 || { tail -n 20 $(@D)/held_route.log; exit 1; }; }
	python3 scripts/splice_def.py $(CAPFIX_DIR)/patch/gbb_patched.def $(@D)/scratch_routed.def \
	  $(CAPFIX_DIR)/patch/changed_nets.txt $@.new --plan $(@D)/plan.json
	python3 scripts/net_connectivity.py $@.new $(CAPFIX_DIR)/patch/changed_nets.txt > $(@D)/connectivity.txt; \
	  status=$$?; cat $(@D)/connectivity.txt; [ $$status -eq 0 ]
	export METAL_DEF=$(abspath $@).new RESULTS=$(abspath $(@D)) THREADS=$(THREADS) && \
	{ $(LAYOUT) eco/metal_load.tcl > $(@D)/metal_load.log 2>&1 || { tail -n 20 $(@D)/metal_load.log; exit 1; }; }
	mv $@.new $@

# no cell added, moved or resized against gbb_metal, and the instances whose connections change
$(CAPFIX_DIR)/instances.txt: $(CAPFIX_LAYOUT)/gbb_routed.def scripts/check_eco_round.py
	$(PYTHON_EXE) scripts/check_eco_round.py --previous $(METAL_LAYOUT)/gbb_routed.def --round $< \
	  --start $(FIX_LAST)/gbb_routed.def > $@.new 2>&1; status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

# sign-off's own parasitics and the misses that it counts
$(CAPFIX_SPEF): $(CAPFIX_LAYOUT)/gbb_routed.def scripts/eco_misses.py signoff/gbb_capture_fix.toml | $(CAPFIX_SRC)/applied \
  $(CAPFIX_SYNTH_NETLIST)
	signoff run signoff/gbb_capture_fix.toml --only parasitics,slack,electrical -j $(THREADS) -D layout=$(CAPFIX_LAYOUT) \
	  -D final_def=gbb_routed.def -D start=$(FIX_LAST) --out $(CAPFIX_LAYOUT)/parasitics_run \
	  > $(CAPFIX_LAYOUT)/parasitics_run.log 2>&1 || [ $$? -eq 1 ]
	$(PYTHON_EXE) scripts/eco_misses.py $(CAPFIX_LAYOUT)/parasitics_run/report.json > $(CAPFIX_LAYOUT)/misses.txt

# gbb_metal's fill, cleared where an added or removed shape comes within the fill's spacing and redrawn there
$(CAPFIX_LAYOUT)/gbb_filled.def: $(CAPFIX_LAYOUT)/gbb_routed.def $(METAL_LAYOUT)/gbb_filled.def flow/metal_fill.tcl \
  flow/fill_rules.json scripts/split_fill_rules.py $(STAGE_INPUTS)
	python3 scripts/split_fill_rules.py --rules flow/fill_rules.json --output-dir $(@D)
	export RESULTS=$(abspath $(@D)) FILL_DATABASE=$(abspath $(@D))/gbb_routed.odb \
	  FILL_START=$(abspath $(METAL_LAYOUT))/gbb_filled.def FILL_OLD_WIRES=$(abspath $(CAPFIX_DIR))/patch/old_wires.tsv \
	  FILL_NETS=$(abspath $(CAPFIX_DIR))/patch/changed_nets.txt && \
	  $(LAYOUT) flow/metal_fill.tcl > $(@D)/8_fill.log 2>&1 || { tail -n 20 $(@D)/8_fill.log; exit 1; }

$(CAPFIX_LAYOUT)/gbb.gds: $(CAPFIX_LAYOUT)/gbb_filled.def scripts/merge_gds.py scripts/activ_fill.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --activ-fill --output $@ 2>&1 | tee $(@D)/gds.log

# only metal and via layers may differ from gbb_fix; against gbb_metal the masks that change are listed
$(CAPFIX_DIR)/gds_xor.txt: $(CAPFIX_LAYOUT)/gbb.gds $(FIX_LAST)/gbb.gds scripts/gds_xor.py
	$(PYTHON_EXE) scripts/gds_xor.py --reference $(FIX_LAST)/gbb.gds --revised $(CAPFIX_LAYOUT)/gbb.gds \
	  --threads $(THREADS) --report $(CAPFIX_DIR)/gds_xor.rpt > $@.new 2>&1; status=$$?; cat $@.new; \
	  [ $$status -eq 0 ] && mv $@.new $@

$(CAPFIX_DIR)/masks.txt: $(CAPFIX_LAYOUT)/gbb.gds $(METAL_LAYOUT)/gbb.gds scripts/gds_xor.py
	$(PYTHON_EXE) scripts/gds_xor.py --reference $(METAL_LAYOUT)/gbb.gds --revised $(CAPFIX_LAYOUT)/gbb.gds \
	  --threads $(THREADS) --report $(CAPFIX_DIR)/masks.rpt > $@.new 2>&1; status=$$?; cat $@.new; \
	  [ $$status -eq 0 ] && mv $@.new $@

# the fix's own checks, with gbb_fix's scan chains, the changed wires' spacing to clock wires on the final
# layout, and the layer comparisons
own-checks-capfix: eco-capfix
	status=0; \
	$(PYTHON_EXE) scripts/clock_spacing.py --layout $(CAPFIX_LAYOUT)/gbb_filled.def --reference $(FIX_LAST)/gbb_routed.def \
	  --nets $(CAPFIX_DIR)/patch/changed_nets.txt --report $(CAPFIX_LAYOUT)/clock_spacing.txt || status=1; \
	$(MAKE) own-checks LAYOUT_DIR=$(CAPFIX_LAYOUT) OWN_CHECKS_DIR=$(CAPFIX_LAYOUT)/own_checks \
	  OWN_CHAINS=$(FIX_DIR)/round_0/scan_chains.tsv OWN_SPEF=$(CAPFIX_SPEF) \
	  OWN_PARASITICS=$(CAPFIX_LAYOUT)/parasitics_run/parasitics OWN_PERIOD=7.41 OWN_BOUND=7.41 \
	  OWN_DESIGN=design_capture_fix.json || status=1; \
	cat $(CAPFIX_DIR)/gds_xor.txt $(CAPFIX_DIR)/masks.txt; \
	if [ $$status -ne 0 ]; then echo "own checks of gbb_capture_fix failed"; fi; exit $$status

# each check of the fix on a planted fault, which it must find: a branch without its last segment, a wrapped
# connection list cut to its first line, a wire 0.3 um beside a clock wire, a term slack below zero, a report
# line that does not parse, a mapping that reaches the seal and an ID pin sent back to the wrong net
CAPFIX_PLANTED := $(CAPFIX_DIR)/planted
.PHONY: capfix-planted
capfix-planted: $(CAPFIX_LAYOUT)/gbb_filled.def $(CAPFIX_TIMING)/slack.txt
	mkdir -p $(CAPFIX_PLANTED)
	python3 scripts/plant_metal_faults.py open $(CAPFIX_LAYOUT)/gbb_routed.def spare_35_low_2 $(CAPFIX_PLANTED)/open_branch.def
	python3 scripts/net_connectivity.py $(CAPFIX_PLANTED)/open_branch.def $(CAPFIX_DIR)/patch/changed_nets.txt; \
	  test $$? -eq 1
	awk '/^    - spare_35_low_2 /{print; getline; if ($$0 !~ /ROUTED/) next} {print}' $(CAPFIX_LAYOUT)/gbb_routed.def \
	  > $(CAPFIX_PLANTED)/cut_header.def
	! cmp -s $(CAPFIX_PLANTED)/cut_header.def $(CAPFIX_LAYOUT)/gbb_routed.def
	python3 scripts/net_connectivity.py $(CAPFIX_PLANTED)/cut_header.def $(CAPFIX_DIR)/patch/changed_nets.txt; \
	  test $$? -eq 1
	python3 scripts/plant_metal_faults.py clock $(CAPFIX_LAYOUT)/gbb_filled.def capture_fix_gated $(CAPFIX_PLANTED)/close_clock.def
	$(PYTHON_EXE) scripts/clock_spacing.py --layout $(CAPFIX_PLANTED)/close_clock.def --reference $(FIX_LAST)/gbb_routed.def \
	  --nets $(CAPFIX_DIR)/patch/changed_nets.txt --report $(CAPFIX_PLANTED)/close_clock.txt > /dev/null; \
	  status=$$?; grep FAIL $(CAPFIX_PLANTED)/close_clock.txt; test $$status -eq 1
	sed 's/^term \(\S*\) \S* /term \1 -0.100 /' $(CAPFIX_TIMING)/after_slow_1p08V_125C.txt > $(CAPFIX_PLANTED)/negative.txt
	python3 scripts/capture_fix_slack.py --corner slow $(CAPFIX_TIMING)/before_slow_1p08V_125C.txt \
	  $(CAPFIX_PLANTED)/negative.txt; test $$? -eq 1
	{ cat $(CAPFIX_TIMING)/after_slow_1p08V_125C.txt; echo "slack unknown"; } > $(CAPFIX_PLANTED)/unparsed.txt
	python3 scripts/capture_fix_slack.py --corner slow $(CAPFIX_TIMING)/before_slow_1p08V_125C.txt \
	  $(CAPFIX_PLANTED)/unparsed.txt; test $$? -eq 1
	python3 scripts/capture_fix_map.py --layout $(METAL_LAYOUT)/gbb_routed.v --patched $(CAPFIX_SYNTH_NETLIST) \
	  --liberty $(FIX_LIBERTY) --spares $(FIX_DIR)/round_0/spares.tsv --qualifier $(CAPFIX_QUALIFIER) \
	  --scope u_capture. --drive '$(CAPFIX_BACK)' --free $(CAPFIX_FREE) --avoid u_capture.win_seal u_capture.mode[1] \
	  --net _039042_ --output $(CAPFIX_PLANTED)/edits.tcl --report $(CAPFIX_PLANTED)/map.txt \
	  --endpoints $(CAPFIX_PLANTED)/endpoints.txt --term $(CAPFIX_PLANTED)/term.txt; test $$? -eq 1
	python3 scripts/capture_fix_map.py --layout $(METAL_LAYOUT)/gbb_routed.v --patched $(CAPFIX_SYNTH_NETLIST) \
	  --liberty $(FIX_LIBERTY) --spares $(FIX_DIR)/round_0/spares.tsv --qualifier $(CAPFIX_QUALIFIER) \
	  --scope u_capture. --drive 'u_regs.xfer_rdata[8]$$_DFFE_PP_:D:_002939_' --free $(CAPFIX_FREE) \
	  --avoid u_capture.win_seal --output $(CAPFIX_PLANTED)/edits.tcl --report $(CAPFIX_PLANTED)/map.txt \
	  --endpoints $(CAPFIX_PLANTED)/endpoints.txt --term $(CAPFIX_PLANTED)/term.txt; test $$? -eq 1
	@echo "planted faults: each check failed as it must"
# the level's extra benches on the fixed copy; DIRECTED_PLUSARGS picks one run
# the level's extra benches on the fixed copy; DIRECTED_TOP picks one bench and DIRECTED_PLUSARGS one run of it
.PHONY: capfix-directed capfix-negative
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
CAPFIX_NETLIST ?= $(CAPFIX_DIR)/route/gbb_routed.v
.PHONY: capfix-directed-netlist

capfix-directed-netlist: $(CAPFIX_SRC)/applied
	$(PYTHON_EXE) scripts/directed_bench.py --config signoff/gbb_capture_fix.toml --work $(CAPFIX_DIR)/directed_netlist \
	  --netlist $(CAPFIX_NETLIST) --timeout 1800

NEEDS_capfix-directed-netlist := $(NEEDS_capfix-directed)

# the change for the record: around the mux (left) and the freed XOR of ID bit 8 (right); clock wires blue,
# old wires of the changed nets red, their final wires green (Metal2) and yellow (Metal3)
CAPFIX_PICTURE := doc/images/gbb_capture_fix_change.png
.PHONY: capfix-picture
capfix-picture: $(CAPFIX_LAYOUT)/gbb_filled.def scripts/change_picture.py
	$(PYTHON_EXE) scripts/change_picture.py --def $(CAPFIX_LAYOUT)/gbb_filled.def --nets $(CAPFIX_DIR)/patch/changed_nets.txt \
	  --old-wires $(CAPFIX_DIR)/patch/old_wires.tsv --window 1110 1140 1230 1240 --window 1650 600 1770 700 \
	  --output $(CAPFIX_PICTURE)
