# the derivative gbb_compact: two 1P 1024x64 snapshot macros, its own outline, closed at 7.41 ns
COMPACT_DIR := build/compact
COMPACT_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
COMPACT_MAKE = $(MAKE) DESIGN_JSON=design_compact.json SYNTH_DIR=$(COMPACT_DIR)/synth SYNTH_MACROS="$(COMPACT_MACROS)" \
  NETLIST=$(COMPACT_DIR)/synth/gbb_synth.v LAYOUT_DIR=$(COMPACT_DIR) SDC_FUNC=constraints/gbb_compact_func.sdc SDC_SOURCES=constraints/gbb_func.sdc \
  FLOORPLAN_SCRIPT=flow/compact/floorplan.tcl DERIVATIVE_SETTINGS=flow/compact/settings.tcl \
  SIGNOFF_CONFIG=signoff/gbb_compact.toml FILL_PERIOD=7.41

.PHONY: compact-synth compact-place compact-global-route compact compact-check-floorplan compact-signoff \
  compact-power-sources own-checks-compact compact-directed

compact-synth:
	$(COMPACT_MAKE) synth

compact-place: compact-synth
	$(COMPACT_MAKE) place

compact-global-route: compact-synth
	$(COMPACT_MAKE) global-route

compact: compact-synth
	$(COMPACT_MAKE) gds

# the routed netlist against the derivative's rtl
.PHONY: compact-equiv-routed
compact-equiv-routed: compact
	$(COMPACT_MAKE) equiv-routed

compact-check-floorplan: compact-place
	python3 scripts/check_floorplan.py --variant compact --floorplan $(COMPACT_DIR)/1_floorplan.def \
	  --placed $(COMPACT_DIR)/3_place.def --chains $(COMPACT_DIR)/scan_chains.tsv \
	  --settings flow/settings.tcl --settings flow/compact/settings.tcl

compact-power-sources: compact
	python3 scripts/power_sources.py $(COMPACT_DIR)/gbb_routed.def --output signoff/gbb_compact_power.toml

own-checks-compact:
	DERIVATIVE_SETTINGS=$(abspath flow/compact/settings.tcl) $(MAKE) own-checks LAYOUT_DIR=$(COMPACT_DIR) OWN_PERIOD=7.41 \
	  OWN_DESIGN=design_compact.json OWN_FILL_ARGS="--func-sdc constraints/gbb_compact_func.sdc" \
	  OWN_TARGET_ARGS="--sdc constraints/gbb_compact_func.sdc --settings flow/settings.tcl --settings flow/compact/settings.tcl"

compact-signoff: compact
	status=0; \
	signoff run signoff/gbb_compact.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks-compact || status=1; \
	exit $$status

# placed and routed pictures of the derivative
COMPACT_PICTURE := doc/images/gbb_compact_placed.png
COMPACT_ROUTED_PICTURE := doc/images/gbb_compact_routed.png
.PHONY: compact-pictures
compact-pictures: $(COMPACT_PICTURE) $(COMPACT_ROUTED_PICTURE)

$(COMPACT_PICTURE): $(COMPACT_DIR)/3_place.odb flow/picture.tcl scripts/png_palette.py
	DERIVATIVE_SETTINGS=$(abspath flow/compact/settings.tcl) RESULTS=$(abspath $(COMPACT_DIR)) \
	  IMAGE=$(abspath $(COMPACT_DIR))/placed.ppm QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl 2>&1 | \
	  tee $(COMPACT_DIR)/picture.log
	$(PALETTE) --colours 64 $(COMPACT_DIR)/placed.ppm $@

$(COMPACT_ROUTED_PICTURE): $(COMPACT_DIR)/7_close.odb flow/picture.tcl scripts/png_palette.py
	DERIVATIVE_SETTINGS=$(abspath flow/compact/settings.tcl) RESULTS=$(abspath $(COMPACT_DIR)) \
	  LAYOUT=$(abspath $(COMPACT_DIR))/gbb_routed.def IMAGE=$(abspath $(COMPACT_DIR))/routed.ppm WIRES=1 IMAGE_WIDTH=700 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl 2>&1 | tee $(COMPACT_DIR)/routed_picture.log
	$(PALETTE) --colours 32 $(COMPACT_DIR)/routed.ppm $@

# the directed testbench of the derivative in the project's simulator
compact-directed:
	$(PYTHON_EXE) scripts/directed_bench.py --config signoff/gbb_compact.toml --work $(COMPACT_DIR)/directed \
	  $(if $(DIRECTED_PLUSARGS),--plusargs "$(DIRECTED_PLUSARGS)")
