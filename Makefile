SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/pnr.mk

LAYOUT_DIR ?= build/pnr
NETLIST ?= $(SYNTH_NETLIST)
SDC_FUNC ?= constraints/gbb_func.sdc
# a derivative gives its own floorplan, settings sourced after the base's, the files that its
# constraints source, its sign-off configuration and the period that fill and closing use
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
DERIVATIVE_SETTINGS ?=
# hook scripts that a derivative's settings source, so that their changes rerun the stages
DERIVATIVE_SCRIPTS ?=
SDC_SOURCES ?=
SIGNOFF_CONFIG ?= signoff/gbb.toml
FILL_PERIOD ?= 7.637
THREADS ?= 8
PYTHON_EXE ?= python3
PICTURE := doc/images/gbb_placed.png
ROUTED_PICTURE := doc/images/gbb_routed.png
CHANNEL_PICTURE := doc/images/gbb_channels.png

export NETLIST := $(abspath $(NETLIST))
# the stages name the netlist by its absolute path; the synthesis rule makes it under its relative one
ifeq ($(NETLIST),$(abspath $(SYNTH_NETLIST)))
$(NETLIST): $(SYNTH_NETLIST) ;
endif
export SDC_FUNC := $(abspath $(SDC_FUNC))
export RESULTS := $(abspath $(LAYOUT_DIR))
export THREADS
export DERIVATIVE_SETTINGS := $(if $(DERIVATIVE_SETTINGS),$(abspath $(DERIVATIVE_SETTINGS)))

# a stage reruns when the content of its inputs changes, not their dates
content_stamp = mkdir -p $(@D) && sha256sum $(1) > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# runs a stage, keeps its log and adds its run time to runtime.txt
run_stage = start=$$(date +%s) && $(LAYOUT) $(1) 2>&1 | tee $(LAYOUT_DIR)/$(2).log && \
  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(LAYOUT_DIR)/runtime.txt

FLOORPLAN_INPUTS := $(NETLIST) flow/settings.tcl flow/pins.tcl $(FLOORPLAN_SCRIPT) $(DERIVATIVE_SETTINGS) $(DERIVATIVE_SCRIPTS)
PDN_INPUTS := flow/settings.tcl flow/pdn.tcl $(DERIVATIVE_SETTINGS)
PLACE_INPUTS := flow/settings.tcl flow/timing.tcl flow/place.tcl $(SDC_FUNC) constraints/gbb_common.sdc \
  $(wildcard flow/scan_*.tcl) $(DERIVATIVE_SETTINGS) $(DERIVATIVE_SCRIPTS) $(SDC_SOURCES)
STAGE_INPUTS := flow/settings.tcl flow/timing.tcl $(SDC_FUNC) constraints/gbb_common.sdc $(DERIVATIVE_SETTINGS) \
  $(DERIVATIVE_SCRIPTS) $(SDC_SOURCES)

.PHONY: floorplan pdn place congestion cts global-route route close fill gds pictures check-floorplan clean FORCE

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
place: $(LAYOUT_DIR)/3_place.odb
congestion: $(LAYOUT_DIR)/4_congestion_timing.rpt
cts: $(LAYOUT_DIR)/4_cts.odb
global-route: $(LAYOUT_DIR)/5_global_route.odb
route: $(LAYOUT_DIR)/6_route.odb
close: $(LAYOUT_DIR)/7_close.odb
fill: $(LAYOUT_DIR)/8_fill.odb
gds: $(LAYOUT_DIR)/gbb.gds
pictures: $(PICTURE) $(ROUTED_PICTURE) $(CHANNEL_PICTURE)

$(LAYOUT_DIR)/floorplan.inputs: $(FLOORPLAN_INPUTS) FORCE
	@$(call content_stamp,$(FLOORPLAN_INPUTS))

$(LAYOUT_DIR)/pdn.inputs: $(PDN_INPUTS) FORCE
	@$(call content_stamp,$(PDN_INPUTS))

$(LAYOUT_DIR)/place.inputs: $(PLACE_INPUTS) FORCE
	@$(call content_stamp,$(PLACE_INPUTS))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/floorplan.inputs
	$(call run_stage,$(FLOORPLAN_SCRIPT),1_floorplan)

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/pdn.inputs
	$(call run_stage,flow/pdn.tcl,2_pdn)

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/2_pdn.odb $(LAYOUT_DIR)/place.inputs
	$(call run_stage,flow/place.tcl,3_place)

$(LAYOUT_DIR)/4_congestion_timing.rpt: $(LAYOUT_DIR)/3_place.odb flow/congestion.tcl
	$(call run_stage,flow/congestion.tcl,4_congestion)

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/3_place.odb flow/cts.tcl $(STAGE_INPUTS)
	$(call run_stage,flow/cts.tcl,4_cts)

$(LAYOUT_DIR)/5_global_route.odb: $(LAYOUT_DIR)/4_cts.odb flow/global_route.tcl $(STAGE_INPUTS)
	$(call run_stage,flow/global_route.tcl,5_global_route)

$(LAYOUT_DIR)/6_route.odb: $(LAYOUT_DIR)/5_global_route.odb flow/route.tcl $(STAGE_INPUTS)
	$(call run_stage,flow/route.tcl,6_route)

# sizing on the routed database against sign-off's own extraction of it
$(LAYOUT_DIR)/7_close.odb: $(LAYOUT_DIR)/6_route.odb flow/close.tcl $(STAGE_INPUTS)
	signoff run $(SIGNOFF_CONFIG) -D layout=$(LAYOUT_DIR) -D final_def=gbb_routed.def --only parasitics \
	  --out $(LAYOUT_DIR)/route_parasitics
	export CLOSE_SPEF_DIR=$(abspath $(LAYOUT_DIR))/route_parasitics/parasitics && $(call run_stage,flow/close.tcl,7_close)

# metal fill as the last stage, kept clear of the nets near setup as sign-off's extraction of the
# closed layout times them
$(LAYOUT_DIR)/close_parasitics/parasitics/slow_1p08V_125C.spef: $(LAYOUT_DIR)/7_close.odb
	signoff run $(SIGNOFF_CONFIG) -D layout=$(LAYOUT_DIR) -D final_def=gbb_routed.def --only parasitics \
	  -j $(THREADS) --out $(LAYOUT_DIR)/close_parasitics

# a derivative may size for setup and repair hold once more on the closed layout, against sign-off's
# parasitics of it (FINAL_ROUND names the script), and fill then starts from that stage
FINAL_ROUND ?=
FILL_FROM := $(if $(FINAL_ROUND),7_round,7_close)
FILL_PARASITICS := $(if $(FINAL_ROUND),round_parasitics,close_parasitics)

ifneq ($(FINAL_ROUND),)
$(LAYOUT_DIR)/7_round.odb: $(LAYOUT_DIR)/7_close.odb $(LAYOUT_DIR)/close_parasitics/parasitics/slow_1p08V_125C.spef \
  $(FINAL_ROUND) $(STAGE_INPUTS)
	export CLOSE_SPEF_DIR=$(abspath $(LAYOUT_DIR))/close_parasitics/parasitics && $(call run_stage,$(FINAL_ROUND),7_round)

$(LAYOUT_DIR)/round_parasitics/parasitics/slow_1p08V_125C.spef: $(LAYOUT_DIR)/7_round.odb
	signoff run $(SIGNOFF_CONFIG) -D layout=$(LAYOUT_DIR) -D final_def=gbb_routed.def --only parasitics \
	  -j $(THREADS) --out $(LAYOUT_DIR)/round_parasitics
endif

# a layout may draw its fill by rules of its own (FILL_RULES)
FILL_RULES ?= flow/fill_rules.json
$(LAYOUT_DIR)/8_fill.odb: $(LAYOUT_DIR)/$(FILL_FROM).odb $(LAYOUT_DIR)/$(FILL_PARASITICS)/parasitics/slow_1p08V_125C.spef \
  flow/fill.tcl $(FILL_RULES) $(STAGE_INPUTS)
	export FILL_DATABASE=$(abspath $(LAYOUT_DIR))/$(FILL_FROM).odb FILL_PERIOD=$(FILL_PERIOD) FILL_RULES=$(abspath $(FILL_RULES)) \
	  FILL_SPEF=$(abspath $(LAYOUT_DIR))/$(FILL_PARASITICS)/parasitics/slow_1p08V_125C.spef && \
	  $(call run_stage,flow/fill.tcl,8_fill)

$(LAYOUT_DIR)/gbb.gds: $(LAYOUT_DIR)/8_fill.odb scripts/merge_gds.py scripts/activ_fill.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(LAYOUT_DIR)/gbb_filled.def --activ-fill --output $@ 2>&1 | \
	  tee $(LAYOUT_DIR)/gds.log

# each picture is rendered as an uncompressed PPM and reduced to a palette PNG for the repository
PALETTE := $(PYTHON_EXE) scripts/png_palette.py

$(PICTURE): $(LAYOUT_DIR)/3_place.odb flow/picture.tcl scripts/png_palette.py
	IMAGE=$(abspath $(LAYOUT_DIR))/placed.ppm QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl 2>&1 | \
	  tee $(LAYOUT_DIR)/picture.log
	$(PALETTE) --colours 64 $(LAYOUT_DIR)/placed.ppm $@

$(ROUTED_PICTURE): $(LAYOUT_DIR)/7_close.odb flow/picture.tcl scripts/png_palette.py
	LAYOUT=$(abspath $(LAYOUT_DIR))/gbb_routed.def IMAGE=$(abspath $(LAYOUT_DIR))/routed.ppm WIRES=1 IMAGE_WIDTH=700 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl 2>&1 | tee $(LAYOUT_DIR)/routed_picture.log
	$(PALETTE) --colours 32 $(LAYOUT_DIR)/routed.ppm $@

# Metal3 and Metal5 between the snapshot column's mouths and the state channel's
$(CHANNEL_PICTURE): $(LAYOUT_DIR)/7_close.odb flow/picture.tcl scripts/png_palette.py
	LAYOUT=$(abspath $(LAYOUT_DIR))/gbb_routed.def IMAGE=$(abspath $(LAYOUT_DIR))/channels.ppm \
	  AREA="450 40 1800 1530" IMAGE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl 2>&1 | tee $(LAYOUT_DIR)/channels_picture.log
	$(PALETTE) --colours 32 $(LAYOUT_DIR)/channels.ppm $@

check-floorplan: $(LAYOUT_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --floorplan $(LAYOUT_DIR)/1_floorplan.def \
	  --placed $(LAYOUT_DIR)/3_place.def --chains $(LAYOUT_DIR)/scan_chains.tsv

# the protocol models, outside CI; their model checker is installed first where it is missing
.PHONY: model
model:
	$(MAKE) setup
	model/murphi/run.sh

clean:
	rm -rf $(LAYOUT_DIR) $(SYNTH_DIR)

include mk/ci.mk
include mk/own_checks.mk
include mk/signoff.mk
include mk/eco.mk
include mk/steppings.mk
include mk/lp.mk
include tools/eco.mk
include mk/eco_fast.mk
include mk/handoff.mk
include mk/capture_tests.mk
include mk/low_power.mk
include mk/insertion.mk
include mk/mutant_proofs.mk
include mk/rdc.mk
include mk/needs.mk
include mk/compact.mk
include mk/lp_checks.mk
include mk/repair_tests.mk
include mk/phase_tests.mk
include mk/netlist_benches.mk
include mk/fix_faults.mk
