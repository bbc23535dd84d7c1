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
	$(MAKE) signoff-eco
	$(MAKE) own-checks-eco

# the ECO revision's own checks on its last round, with the base's scan chains and sign-off's slow
# extraction of that round for the clock tree
.PHONY: own-checks-eco
own-checks-eco: eco $(call eco_spef,$(lastword $(ECO_ROUNDS)))
	$(MAKE) own-checks LAYOUT_DIR=$(ECO_LAST) OWN_CHECKS_DIR=$(ECO_LAST)/own_checks \
	  OWN_CHAINS=$(ECO_BASE)/scan_chains.tsv OWN_SPEF=$(ECO_LAST)/parasitics_run/parasitics/slow_1p08V_125C.spef
