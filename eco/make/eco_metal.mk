# Outside the build: the ECO of this stepping up to release 1.7, which ran last at commit 74da299, where it was
# included from the Makefile. The stepping is now a new layout (mk/steppings.mk).
# metal-only revision gbb_metal: the ID stepping change mapped by hand onto gbb_fix's spare cells, routed
# with every other wire held, and fill redrawn where wires changed, each stage in a folder of its own
# A changed net keeps the wires that still serve it, and only its new pin is routed, as a branch to that wiring.
METAL_DIR ?= build/metal
METAL_SRC := $(METAL_DIR)/src
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_SYNTH_NETLIST := $(METAL_SYNTH_DIR)/gbb_synth.v
METAL_PATCHES := eco/metal/core_regs.patch eco/metal/tb.patch eco/metal/model.patch
METAL_LAYOUT := $(METAL_DIR)/route
# Metal1 carries no signal wire in this layout, so the changed nets are routed from Metal2 up
METAL_ROUTE_LAYERS ?= Metal2-Metal3
METAL_SPEF := $(METAL_LAYOUT)/parasitics_run/parasitics/slow_1p08V_125C.spef

.PHONY: eco-metal metal-sources metal-model signoff-metal own-checks-metal

eco-metal: $(METAL_LAYOUT)/gbb.gds $(METAL_DIR)/equiv_rtl.txt $(METAL_DIR)/gds_xor.txt $(METAL_SPEF)

signoff-metal: eco-metal
	signoff run signoff/gbb_metal.toml -j 8 -D layout=$(METAL_LAYOUT) -D start=$(FIX_LAST) $(SIGNOFF_FLAGS)

# gbb_fix's patched copies with the metal change on top
metal-sources: $(METAL_SRC)/applied

$(METAL_SRC)/sources.inputs: FORCE
	@$(call content_stamp,$(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*) $(FIX_PATCHES) $(METAL_PATCHES))

$(METAL_SRC)/rtl.inputs: $(METAL_SRC)/applied FORCE
	@$(call content_stamp,$(METAL_SRC)/rtl/*.sv)

metal-model: $(METAL_SRC)/applied
	cd $(METAL_SRC) && python3 model/test_model.py

$(METAL_SRC)/applied: $(METAL_SRC)/sources.inputs
	rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/model $(METAL_SRC)/tests
	cp -r rtl tb model tests $(METAL_SRC)/
	for patch in $(FIX_PATCHES) $(METAL_PATCHES); do \
	  patch -p1 -s -d $(METAL_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# the change as spare gates, found by simulating both netlists
# The difference is chosen by hand: not _002217_ (address bits 11:2 all 0) and not _002925_ (an access that
# reads, of bits 1:0 at 0) was proven against the patched RTL. The search's cheapest candidate by layers,
# address bits 7:4 and 3:2 with _002925_, held on 81,920 random vectors but left the proof undecided with two
# differing points, so it is not taken. _002217_ keeps its wires on Metal4 and Metal5 and gains a branch below.
METAL_DIFFERENCE := _002217_:0 _002925_:0
$(METAL_DIR)/map/edits.tcl: $(METAL_SYNTH_NETLIST) $(FIX_LAST)/gbb_routed.def scripts/metal_map.py scripts/fix_cones.py \
  mk/eco_metal.mk
	mkdir -p $(@D)
	python3 scripts/metal_map.py --layout $(FIX_LAST)/gbb_routed.v --patched $(METAL_SYNTH_NETLIST) \
	  --liberty $(FIX_LIBERTY) --spares $(FIX_DIR)/round_0/spares.tsv --difference $(METAL_DIFFERENCE) --output $@.new --report $(@D)/map.txt && \
	  mv $@.new $@

# rewiring on gbb_fix's unfilled routed database
$(METAL_DIR)/patch/patch.inputs: $(METAL_DIR)/map/edits.tcl $(FIX_LAST)/gbb_routed.def eco/metal_patch.tcl FORCE
	@$(call content_stamp,$(METAL_DIR)/map/edits.tcl $(FIX_LAST)/gbb_routed.def eco/metal_patch.tcl flow/settings.tcl)

$(METAL_DIR)/patch/gbb_patched.def: $(METAL_DIR)/patch/patch.inputs
	export METAL_DATABASE=$(abspath $(FIX_LAST))/gbb_routed.odb METAL_EDITS=$(abspath $(METAL_DIR))/map/edits.tcl \
	  RESULTS=$(abspath $(@D)) THREADS=$(THREADS) && \
	{ $(LAYOUT) eco/metal_patch.tcl > $(@D)/metal_patch.log 2>&1 || { tail -n 20 $(@D)/metal_patch.log; exit 1; }; }

# the changed nets alone, routed in a scratch layout where every other net is a special net, then spliced
# Each changed net keeps the wires that still lead to its pins (plan.json). A net that gained a pin is held
# too, and a scratch net routes the new pin to a terminal on the nearest point of its kept Metal2 or Metal3
# wire, which the splice joins to the net under its own name. Clock wires near the change are held widened by
# what the clock rule's spacing adds, since a special net carries no non-default rule.
$(METAL_LAYOUT)/route.inputs: $(METAL_DIR)/patch/gbb_patched.def scripts/held_def.py scripts/splice_def.py \
  scripts/def_geometry.py scripts/net_connectivity.py flow/held_route.tcl eco/metal_load.tcl FORCE
	@$(call content_stamp,$(METAL_DIR)/patch/gbb_patched.def $(METAL_DIR)/patch/changed_nets.txt scripts/held_def.py \
	  scripts/splice_def.py scripts/def_geometry.py scripts/net_connectivity.py flow/held_route.tcl \
	  eco/metal_load.tcl flow/settings.tcl)

$(METAL_LAYOUT)/gbb_routed.def: $(METAL_LAYOUT)/route.inputs
	python3 scripts/held_def.py $(METAL_DIR)/patch/gbb_patched.def $(METAL_DIR)/patch/changed_nets.txt $(@D)/scratch.def \
	  --plan $(@D)/plan.json --layers $(METAL_ROUTE_LAYERS) > $(@D)/held_def.log 2>&1; \
	  status=$$?; cat $(@D)/held_def.log; [ $$status -eq 0 ]
	export HELD_DEF=$(abspath $(@D))/scratch.def HELD_ROUTED=$(abspath $(@D))/scratch_routed.def \
	  HELD_LAYERS=$(METAL_ROUTE_LAYERS) RESULTS=$(abspath $(@D)) THREADS=$(THREADS) && \
	{ $(LAYOUT) flow/held_route.tcl > $(@D)/held_route.log 2>&1 || { tail -n 20 $(@D)/held_route.log; exit 1; }; }
	python3 scripts/splice_def.py $(METAL_DIR)/patch/gbb_patched.def $(@D)/scratch_routed.def \
	  $(METAL_DIR)/patch/changed_nets.txt $@.new --plan $(@D)/plan.json
	python3 scripts/net_connectivity.py $@.new $(METAL_DIR)/patch/changed_nets.txt > $(@D)/connectivity.txt; \
	  status=$$?; cat $(@D)/connectivity.txt; [ $$status -eq 0 ]
	export METAL_DEF=$(abspath $@).new RESULTS=$(abspath $(@D)) THREADS=$(THREADS) && \
	{ $(LAYOUT) eco/metal_load.tcl > $(@D)/metal_load.log 2>&1 || { tail -n 20 $(@D)/metal_load.log; exit 1; }; }
	mv $@.new $@

# sign-off's own parasitics and the misses that it counts
$(METAL_SPEF): $(METAL_LAYOUT)/gbb_routed.def scripts/eco_misses.py signoff/gbb_metal.toml | $(METAL_SRC)/applied \
  $(METAL_SYNTH_NETLIST)
	signoff run signoff/gbb_metal.toml --only parasitics,slack,electrical -j $(THREADS) -D layout=$(METAL_LAYOUT) \
	  -D final_def=gbb_routed.def -D start=$(FIX_LAST) --out $(METAL_LAYOUT)/parasitics_run > $(METAL_LAYOUT)/parasitics_run.log 2>&1 || \
	  [ $$? -eq 1 ]
	$(PYTHON_EXE) scripts/eco_misses.py $(METAL_LAYOUT)/parasitics_run/report.json > $(METAL_LAYOUT)/misses.txt

# gbb_fix's fill, cleared where an added shape comes within the fill's spacing and redrawn there
$(METAL_LAYOUT)/gbb_filled.def: $(METAL_LAYOUT)/gbb_routed.def $(FIX_LAST)/gbb_filled.def flow/metal_fill.tcl \
  flow/fill_rules.json scripts/split_fill_rules.py $(STAGE_INPUTS)
	python3 scripts/split_fill_rules.py --rules flow/fill_rules.json --output-dir $(@D)
	export RESULTS=$(abspath $(@D)) FILL_DATABASE=$(abspath $(@D))/gbb_routed.odb \
	  FILL_START=$(abspath $(FIX_LAST))/gbb_filled.def FILL_OLD_WIRES=$(abspath $(METAL_DIR))/patch/old_wires.tsv \
	  FILL_NETS=$(abspath $(METAL_DIR))/patch/changed_nets.txt && \
	  $(LAYOUT) flow/metal_fill.tcl > $(@D)/8_fill.log 2>&1 || { tail -n 20 $(@D)/8_fill.log; exit 1; }

$(METAL_LAYOUT)/gbb.gds: $(METAL_LAYOUT)/gbb_filled.def scripts/merge_gds.py scripts/activ_fill.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --activ-fill --output $@ 2>&1 | tee $(@D)/gds.log

# only metal and via layers may differ from gbb_fix
$(METAL_DIR)/gds_xor.txt: $(METAL_LAYOUT)/gbb.gds $(FIX_LAST)/gbb.gds scripts/gds_xor.py
	$(PYTHON_EXE) scripts/gds_xor.py --reference $(FIX_LAST)/gbb.gds --revised $(METAL_LAYOUT)/gbb.gds \
	  --threads $(THREADS) --report $(METAL_DIR)/gds_xor.rpt > $@.new 2>&1; status=$$?; cat $@.new; \
	  [ $$status -eq 0 ] && mv $@.new $@

# the revision's own checks, with gbb_fix's scan chains, the changed wires' spacing to clock wires on the final
# layout, and the layer comparison
own-checks-metal: eco-metal
	status=0; \
	$(PYTHON_EXE) scripts/clock_spacing.py --layout $(METAL_LAYOUT)/gbb_filled.def --reference $(FIX_LAST)/gbb_routed.def \
	  --nets $(METAL_DIR)/patch/changed_nets.txt --report $(METAL_LAYOUT)/clock_spacing.txt || status=1; \
	$(MAKE) own-checks LAYOUT_DIR=$(METAL_LAYOUT) OWN_CHECKS_DIR=$(METAL_LAYOUT)/own_checks \
	  OWN_CHAINS=$(FIX_DIR)/round_0/scan_chains.tsv OWN_SPEF=$(METAL_SPEF) \
	  OWN_PARASITICS=$(METAL_LAYOUT)/parasitics_run/parasitics OWN_PERIOD=7.41 OWN_BOUND=7.41 \
	  OWN_DESIGN=design_metal.json || status=1; \
	cat $(METAL_DIR)/gds_xor.txt; \
	if [ $$status -ne 0 ]; then echo "own checks of gbb_metal failed"; fi; exit $$status

# each check of the change on a planted fault, which it must find (exit 1), and on a missing layout, which it
# must refuse (exit 2): a branch without its last segment, and a wire 0.3 um beside a clock wire
METAL_PLANTED := $(METAL_DIR)/planted
.PHONY: metal-planted
metal-planted: $(METAL_LAYOUT)/gbb_filled.def
	mkdir -p $(METAL_PLANTED)
	branch=$$(python3 -c "import json; plan = json.load(open('$(METAL_LAYOUT)/plan.json')); \
	  print(next(name for name, entry in plan.items() if entry['mode'] == 'branch'))") && \
	python3 scripts/plant_metal_faults.py open $(METAL_LAYOUT)/gbb_routed.def $$branch $(METAL_PLANTED)/open_branch.def
	python3 scripts/net_connectivity.py $(METAL_PLANTED)/open_branch.def $(METAL_DIR)/patch/changed_nets.txt; \
	  test $$? -eq 1
	python3 scripts/plant_metal_faults.py clock $(METAL_LAYOUT)/gbb_filled.def metal_and_0 $(METAL_PLANTED)/close_clock.def
	$(PYTHON_EXE) scripts/clock_spacing.py --layout $(METAL_PLANTED)/close_clock.def --reference $(FIX_LAST)/gbb_routed.def \
	  --nets $(METAL_DIR)/patch/changed_nets.txt --report $(METAL_PLANTED)/close_clock.txt > /dev/null; \
	  status=$$?; grep FAIL $(METAL_PLANTED)/close_clock.txt; test $$status -eq 1
	$(PYTHON_EXE) scripts/clock_spacing.py --layout $(METAL_PLANTED)/missing.def --reference $(FIX_LAST)/gbb_routed.def \
	  --nets $(METAL_DIR)/patch/changed_nets.txt --report $(METAL_PLANTED)/missing.txt; test $$? -eq 2
	python3 scripts/net_connectivity.py $(METAL_PLANTED)/missing.def $(METAL_DIR)/patch/changed_nets.txt; test $$? -eq 2
	@echo "planted faults: each check failed as it must"
