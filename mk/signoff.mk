# the whole sign-off from a clean checkout: synthesis to GDS, the sign-off command and the own checks
.PHONY: signoff power-sources

# --record renews runs/signoff.csv, --release holds the release bars
SIGNOFF_FLAGS ?=

power-sources: $(LAYOUT_DIR)/gbb.gds
	python3 scripts/power_sources.py $(LAYOUT_DIR)/gbb_routed.def --output signoff/gbb_power.toml

signoff:
	$(MAKE) synth
	$(MAKE) gds pictures
	$(MAKE) power-sources
	signoff run signoff/gbb.toml -j 8 -D layout=$(LAYOUT_DIR) $(SIGNOFF_FLAGS)
	$(MAKE) own-checks

# views for chip integration: GDS, LEF, Liberty and SPEF at each corner, netlist and SDC
HANDOFF_DIR := build/handoff/gbb

.PHONY: handoff
handoff: $(LAYOUT_DIR)/gbb.gds
	mkdir -p $(HANDOFF_DIR)
	signoff run signoff/gbb.toml -D layout=$(LAYOUT_DIR) --only parasitics --out $(LAYOUT_DIR)/final_parasitics
	for corner in slow typ fast; do \
	  export HANDOFF_CORNER=$$corner HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
	    HANDOFF_SPEF_DIR=$(abspath $(LAYOUT_DIR))/final_parasitics/parasitics && \
	  $(call run_stage,flow/handoff.tcl,handoff_$$corner) || exit 1; \
	done
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  cp $(LAYOUT_DIR)/final_parasitics/parasitics/$$corner.spef $(HANDOFF_DIR)/gbb_$$corner.spef; \
	done
	cp $(LAYOUT_DIR)/gbb.gds $(HANDOFF_DIR)/gbb.gds
	cp constraints/gbb_func.sdc constraints/gbb_shift.sdc constraints/gbb_common.sdc $(HANDOFF_DIR)/
