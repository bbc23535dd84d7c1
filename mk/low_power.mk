# where gbb_metal's power goes, on the whole workload run and on its replay window
POWER_BREAKDOWN_DIR ?= build/power/metal
POWER_THREADS ?= 4
POWER_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

.PHONY: power-breakdown-metal

# no prerequisite on the layout: this reads a built gbb_metal and must never start its rebuild
power-breakdown-metal:
	signoff run signoff/gbb_metal.toml --only power -j $(POWER_THREADS) --out $(POWER_BREAKDOWN_DIR)/whole
	signoff run signoff/gbb_metal_replay.toml --only power -j $(POWER_THREADS) --out $(POWER_BREAKDOWN_DIR)/replay
	$(PYTHON_EXE) scripts/power_breakdown.py --layout $(METAL_DIR)/gbb_filled.def --lef $(POWER_LEFS) \
	  --registers $(METAL_DIR)/synth/gbb.registers.tsv \
	  --window whole=$(POWER_BREAKDOWN_DIR)/whole --window replay=$(POWER_BREAKDOWN_DIR)/replay \
	  --tsv $(POWER_BREAKDOWN_DIR)/breakdown.tsv --rst $(POWER_BREAKDOWN_DIR)/breakdown.rst

NEEDS_power-breakdown-metal = $(KIT_NEEDS) signoff $(PYTHON_EXE)

# the same breakdown of the low-power stepping gbb_lp, on its signed-off layout
POWER_BREAKDOWN_LP_DIR ?= build/power/lp
.PHONY: power-breakdown-lp

power-breakdown-lp:
	signoff run signoff/gbb_lp.toml --only power -j $(POWER_THREADS) --out $(POWER_BREAKDOWN_LP_DIR)/whole
	signoff run signoff/gbb_lp_replay.toml --only power -j $(POWER_THREADS) --out $(POWER_BREAKDOWN_LP_DIR)/replay
	$(PYTHON_EXE) scripts/power_breakdown.py --layout $(LP_DIR)/gbb_filled.def --lef $(POWER_LEFS) \
	  --registers $(LP_DIR)/synth/gbb.registers.tsv \
	  --window whole=$(POWER_BREAKDOWN_LP_DIR)/whole --window replay=$(POWER_BREAKDOWN_LP_DIR)/replay \
	  --tsv $(POWER_BREAKDOWN_LP_DIR)/breakdown.tsv --rst $(POWER_BREAKDOWN_LP_DIR)/breakdown.rst

NEEDS_power-breakdown-lp = $(KIT_NEEDS) signoff $(PYTHON_EXE)
