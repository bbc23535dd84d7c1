# low-power stepping gbb_lp: gbb_metal's function with the power patch, a new layout at 7.41 ns on the
# base's floorplan, so that it drops into gbb_fix's place
LP_DIR ?= build/lp
# design_lp.json names the patched copies here, whichever folder the layout is built in
LP_SRC := build/lp/src
LP_PATCHES := eco/lp/power.patch eco/lp/core_regs.patch eco/lp/tb.patch eco/lp/model.patch eco/lp/directed.patch
LP_MAKE = $(MAKE) DESIGN_JSON=design_lp.json SYNTH_DIR=$(LP_DIR)/synth NETLIST=$(LP_DIR)/synth/gbb_synth.v \
  LAYOUT_DIR=$(LP_DIR) DERIVATIVE_SETTINGS=flow/lp/settings.tcl \
  DERIVATIVE_SCRIPTS="flow/lp/gate_places.tcl flow/lp/before_clock_tree.tcl flow/lp/after_clock_tree.tcl \
  eco/fix_spares.tcl flow/lp/after_close_repair.tcl" SIGNOFF_CONFIG=signoff/gbb_lp.toml FILL_PERIOD=7.41 \
  FILL_RULES=$(STEPPING_FILL_RULES)

.PHONY: lp-directed lp-sources lp-model lp-synth lp-place lp-global-route lp lp-check-floorplan lp-pins

# gbb_metal's patched copies with the power patch on top
lp-sources: $(LP_SRC)/applied

$(LP_SRC)/sources.inputs: FORCE
	@$(call content_stamp,$(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/* tests/compact/*.sv) $(FIX_PATCHES) $(METAL_PATCHES) $(LP_PATCHES))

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

# clock gates after the tree: a tree buffer after each, slew and fanout at its output, enable slack
.PHONY: lp-gate-check lp-power-sources own-checks-lp lp-signoff
lp-gate-check: $(LP_DIR)/4_cts_clock_gates_typ.tsv $(LP_DIR)/4_cts_clock_gates_slow.tsv

$(LP_DIR)/4_cts_clock_gates_%.tsv: $(LP_DIR)/4_cts.odb flow/lp/clock_gate_check.tcl
	export RESULTS=$(abspath $(LP_DIR)) DERIVATIVE_SETTINGS=$(abspath flow/lp/settings.tcl) \
	  NETLIST=$(abspath $(LP_DIR)/synth/gbb_synth.v) THREADS=$(THREADS) CHECK_CORNER=$* && \
	{ $(LAYOUT) flow/lp/clock_gate_check.tcl > $(LP_DIR)/clock_gate_check_$*.log 2>&1 || \
	  { tail -n 20 $(LP_DIR)/clock_gate_check_$*.log; rm -f $@; exit 1; }; }
	tail -n 1 $(LP_DIR)/clock_gate_check_$*.log

# the stepping's own copy of the supply feed points, from its own grid
lp-power-sources: lp
	python3 scripts/power_sources.py $(LP_DIR)/gbb_routed.def --output signoff/gbb_lp_power.toml

own-checks-lp:
	DERIVATIVE_SETTINGS=$(abspath flow/lp/settings.tcl) $(MAKE) own-checks LAYOUT_DIR=$(LP_DIR) OWN_PERIOD=7.41 \
	  OWN_DESIGN=design_lp.json OWN_TARGET_ARGS="--settings flow/settings.tcl --settings flow/lp/settings.tcl"

lp-signoff: lp lp-gate-check
	status=0; \
	signoff run signoff/gbb_lp.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks-lp || status=1; \
	exit $$status

# gbb_fix's pin places for the stepping's floorplan; the written file is committed
lp-pins: $(FIX_LAST)/gbb_routed.def
	python3 scripts/pin_places.py $(FIX_LAST)/gbb_routed.def --source "gbb_fix's unfilled routed DEF (make lp-pins)" \
	  --output flow/pins.tcl

# the directed testbench, written for the derivative's ports, on the stepping's RTL with its ID
lp-directed: $(LP_SRC)/applied
	$(PYTHON_EXE) scripts/directed_bench.py --config signoff/gbb_lp.toml --work $(LP_DIR)/directed \
	  $(if $(DIRECTED_PLUSARGS),--plusargs "$(DIRECTED_PLUSARGS)") \
	  $(if $(LP_DIRECTED_PATCH),--patch $(LP_DIRECTED_PATCH) --patch-root $(LP_SRC))

# placed and routed pictures of the stepping
LP_PICTURE := doc/images/gbb_lp_placed.png
LP_ROUTED_PICTURE := doc/images/gbb_lp_routed.png
.PHONY: lp-pictures
lp-pictures: $(LP_PICTURE) $(LP_ROUTED_PICTURE)

$(LP_PICTURE): $(LP_DIR)/3_place.odb flow/picture.tcl scripts/png_palette.py
	DERIVATIVE_SETTINGS=$(abspath flow/lp/settings.tcl) RESULTS=$(abspath $(LP_DIR)) \
	  IMAGE=$(abspath $(LP_DIR))/placed.ppm QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl 2>&1 | \
	  tee $(LP_DIR)/picture.log
	$(PALETTE) --colours 64 $(LP_DIR)/placed.ppm $@

$(LP_ROUTED_PICTURE): $(LP_DIR)/7_close.odb flow/picture.tcl scripts/png_palette.py
	DERIVATIVE_SETTINGS=$(abspath flow/lp/settings.tcl) RESULTS=$(abspath $(LP_DIR)) \
	  LAYOUT=$(abspath $(LP_DIR))/gbb_routed.def IMAGE=$(abspath $(LP_DIR))/routed.ppm WIRES=1 IMAGE_WIDTH=700 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl 2>&1 | tee $(LP_DIR)/routed_picture.log
	$(PALETTE) --colours 32 $(LP_DIR)/routed.ppm $@
