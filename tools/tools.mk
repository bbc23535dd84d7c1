SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# the stock flow and the layout scripts run in the router, which takes OpenROAD's command line
OPENROAD_EXE := $(shell command -v $(PNR_TOOL))
PNR := $(PNR_TOOL) -exit

SIM := $(SIM_TOOL) sim

# synthesis
N_LANES ?=
SYNTH_PERIOD ?= 7.41
SYNTH_THREADS ?= 4
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/gbb_synth.v
SYNTH_STAGES := $(SYNTH_DIR)/stages
# a derivative names its own file list, functional constraints and macros
DESIGN_JSON ?= design.json
SYNTH_SDC ?= constraints/gbb_func.sdc
SYNTH_MACROS ?= RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

$(SYNTH_NETLIST): $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SDC) constraints/gbb_func.sdc constraints/gbb_common.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	N_LANES=$(N_LANES) CORE_PERIOD=$(SYNTH_PERIOD) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_OUT=$(SYNTH_DIR) \
	  DESIGN_JSON=$(DESIGN_JSON) SYNTH_SDC=$(SYNTH_SDC) SYNTH_MACROS="$(SYNTH_MACROS)" \
	  $(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1

# equivalence against the rtl
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600
EQUIV := N_LANES=$(N_LANES) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) tclsh tools/equiv.tcl

.PHONY: synth equiv-synth
synth: $(SYNTH_NETLIST)

equiv-synth: $(SYNTH_NETLIST)
	$(EQUIV) $(SYNTH_NETLIST) $(SYNTH_STAGES) $(SYNTH_DIR)/equiv

# a netlist after the flow, whose scan outputs now carry the chains: $(call equiv-layout,NETLIST,FOLDER)
equiv-layout = $(EQUIV) $(1) $(SYNTH_STAGES) $(2) scan

# the placed netlist of the layout flow, with its scan chains stitched (after make place)
.PHONY: equiv-place
equiv-place:
	$(call equiv-layout,$(LAYOUT_DIR)/3_place.v,$(LAYOUT_DIR)/equiv)

# the routed netlist of a new layout, scan chains stitched, against the rtl (after make gds)
.PHONY: equiv-routed
equiv-routed:
	$(call equiv-layout,$(LAYOUT_DIR)/gbb_routed.v,$(LAYOUT_DIR)/equiv_routed) 2>&1 | tee $(LAYOUT_DIR)/equiv_routed.txt
