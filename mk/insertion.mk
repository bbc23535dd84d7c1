# clock insertion delay and port-register skew of a routed layout, at the slow and fast corners
INSERTION_DEF ?= $(LAYOUT_DIR)/gbb_routed.def
INSERTION_NETLIST ?= $(LAYOUT_DIR)/gbb_routed.v
INSERTION_PARASITICS ?= $(LAYOUT_DIR)/close_parasitics/parasitics
INSERTION_PERIOD ?= 7.637
INSERTION_RUN ?= build/insertion/base
INSERTION_THREADS ?= 4

NEEDS_insertion = $(KIT_NEEDS) openroad $(PYTHON_EXE)
NEEDS_insertion-fix = $(NEEDS_insertion)
NEEDS_insertion-lp = $(NEEDS_insertion)

# The layout is read as it stands and is not rebuilt here, so a missing file stops the measurement
# instead of starting a layout run.
.PHONY: insertion insertion-fix insertion-lp
insertion:
	mkdir -p $(INSERTION_RUN)
	$(PYTHON_EXE) scripts/clock_insertion.py --layout $(INSERTION_DEF) --netlist $(INSERTION_NETLIST) \
	  --parasitics $(INSERTION_PARASITICS) --period $(INSERTION_PERIOD) --threads $(INSERTION_THREADS) \
	  --work $(INSERTION_RUN) 2>&1 | tee $(INSERTION_RUN)/summary.txt

insertion-fix:
	$(MAKE) insertion INSERTION_DEF=$(FIX_LAST)/gbb_routed.def INSERTION_NETLIST=$(FIX_LAST)/gbb_routed.v \
	  INSERTION_PARASITICS=$(FIX_LAST)/round_parasitics/parasitics INSERTION_PERIOD=7.41 INSERTION_RUN=build/insertion/fix

# the low-power stepping, on sign-off's extraction of its closed layout
insertion-lp:
	$(MAKE) insertion INSERTION_DEF=$(LP_DIR)/gbb_routed.def INSERTION_NETLIST=$(LP_DIR)/gbb_routed.v \
	  INSERTION_PARASITICS=$(LP_DIR)/close_parasitics/parasitics INSERTION_PERIOD=7.41 INSERTION_RUN=build/insertion/lp
