# checks of the routed layout that sign-off leaves to the project
OWN_CHECKS_DIR ?= $(LAYOUT_DIR)/own_checks
OWN_SIMULATOR ?= tools/simulate.sh
OWN_THREADS ?= 4
OWN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.tsv
OWN_SPEF ?= $(LAYOUT_DIR)/7_close.spef
OWN_PARASITICS ?= $(LAYOUT_DIR)/close_parasitics/parasitics
OWN_PERIOD ?= 7.637
OWN_BOUND ?= 7.41
# the revision's sources and bench, for the reset simulation's RTL run and its testbench
OWN_DESIGN ?= design.json
# a derivative's own settings and functional constraints for the targets and the timing with fill
OWN_TARGET_ARGS ?=
OWN_FILL_ARGS ?=
DENSITY_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DENSITY_LAYERS := Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

# each check runs even when one before it fails, and the summary lists every result
own_check = start=$$(date +%s); $(2) > $(OWN_CHECKS_DIR)/$(1).txt 2>&1; code=$$?; \
  echo "== $(1): exit $$code, $$(( $$(date +%s) - start )) s" >> $(OWN_CHECKS_DIR)/summary.txt; \
  grep -E '^(pass|FAIL|skip|info|chain|rtl|netlist|scan|[0-9]+ failures|passed|targets met|RDC)' \
    $(OWN_CHECKS_DIR)/$(1).txt >> $(OWN_CHECKS_DIR)/summary.txt; \
  [ $$code -eq 0 ] || failed="$$failed $(1)"

.PHONY: own-checks
own-checks:
	@mkdir -p $(OWN_CHECKS_DIR) && rm -f $(OWN_CHECKS_DIR)/summary.txt && failed= && \
	$(call own_check,scan_shift,$(PYTHON_EXE) scripts/scan_shift.py --netlist $(LAYOUT_DIR)/gbb_routed.v \
	  --chains $(OWN_CHAINS) --work $(OWN_CHECKS_DIR)/scan --simulator $(OWN_SIMULATOR)) && \
	$(call own_check,reset_crossings,$(RDC_CHECK) --netlist $(LAYOUT_DIR)/gbb_routed.v \
	  --report $(OWN_CHECKS_DIR)/reset_crossings.rpt) && \
	$(call own_check,reset_sim,$(PYTHON_EXE) scripts/reset_sim.py --design $(OWN_DESIGN) --netlist $(LAYOUT_DIR)/gbb_routed.v \
	  --work $(OWN_CHECKS_DIR)/reset --simulator $(OWN_SIMULATOR)) && \
	$(call own_check,targets,$(PYTHON_EXE) scripts/check_targets.py --layout $(LAYOUT_DIR)/gbb_routed.def \
	  --spef $(OWN_SPEF) --work $(OWN_CHECKS_DIR)/targets --threads $(OWN_THREADS) $(OWN_TARGET_ARGS)) && \
	$(call own_check,fill_timing,$(PYTHON_EXE) scripts/fill_timing.py --netlist $(LAYOUT_DIR)/gbb_routed.v \
	  --parasitics $(OWN_PARASITICS) --router-unfilled $(LAYOUT_DIR)/8_unfilled.spef \
	  --router-filled $(LAYOUT_DIR)/8_fill.spef --period $(OWN_PERIOD) --crossing-bound $(OWN_BOUND) --sta sta \
	  --work $(OWN_CHECKS_DIR)/fill_timing --threads $(OWN_THREADS) $(OWN_FILL_ARGS)) && \
	$(call own_check,density,{ rm -rf $(OWN_CHECKS_DIR)/density && mkdir -p $(OWN_CHECKS_DIR)/density && \
	  $(PYTHON_EXE) $(DENSITY_DECK) --path=$(abspath $(LAYOUT_DIR))/gbb.gds --topcell=gbb --density_only \
	  --density_thr=$(OWN_THREADS) --run_dir=$(abspath $(OWN_CHECKS_DIR))/density > $(OWN_CHECKS_DIR)/density/run.log 2>&1; \
	  $(PYTHON_EXE) scripts/density_summary.py --log $(OWN_CHECKS_DIR)/density/gbb_gbb_density.log \
	  --report $(OWN_CHECKS_DIR)/density/gbb_gbb_density.lyrdb --judge $(DENSITY_LAYERS); }) && \
	cat $(OWN_CHECKS_DIR)/summary.txt && \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# the kit's antenna deck in its stricter reading, where a diode counts only once joined at the layer
# judged; outside CI and the sign-off, since it takes 10 to 30 minutes on one core
.PHONY: antenna-strict
antenna-strict: $(LAYOUT_DIR)/gbb.gds
	mkdir -p $(OWN_CHECKS_DIR)
	$(PYTHON_EXE) scripts/antenna_strict.py --gds $(LAYOUT_DIR)/gbb.gds --top gbb \
	  --work $(OWN_CHECKS_DIR)/antenna_strict 2>&1 | tee $(OWN_CHECKS_DIR)/antenna_strict.txt
