# the whole sign-off from a clean checkout: synthesis to GDS, the sign-off command and the own checks of
# the base, the 135.04 MHz revision, the 143.27 MHz speed grade, the gap timeout revision and its metal-only
# stepping with its capture erratum fix, each run even when one before it fails, and beside them the
# derivative gbb_compact, which shares no built file with them. The low-power stepping gbb_lp is held to gbb_fix's outline and pins, so it
# starts once gbb_fix is built and runs beside gbb_metal.
.PHONY: signoff signoff-released signoff-compact signoff-released-steps signoff-compact-steps signoff-lp-steps power-sources

# --record renews runs/signoff.csv, --release holds the release bars
SIGNOFF_FLAGS ?=

power-sources: $(LAYOUT_DIR)/gbb.gds
	python3 scripts/power_sources.py $(LAYOUT_DIR)/gbb_routed.def --output signoff/gbb_power.toml

# two chains side by side, each a serial make of its own
signoff:
	$(MAKE) -j 2 -k signoff-released signoff-compact

signoff-released:
	$(MAKE) -j 1 signoff-released-steps

signoff-compact:
	$(MAKE) -j 1 signoff-compact-steps

signoff-released-steps:
	$(MAKE) synth
	$(MAKE) gds pictures
	$(MAKE) power-sources
	status=0; \
	signoff run signoff/gbb.toml -j 8 -D layout=$(LAYOUT_DIR) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) signoff-eco || status=1; \
	$(MAKE) own-checks-eco || status=1; \
	$(MAKE) signoff-fast || status=1; \
	$(MAKE) own-checks-fast || status=1; \
	$(MAKE) signoff-fix || status=1; \
	$(MAKE) own-checks-fix || status=1; \
	mkdir -p $(LP_DIR); \
	$(MAKE) signoff-lp-steps > $(LP_DIR)/signoff_steps.log 2>&1 & lp=$$!; \
	$(MAKE) signoff-metal || status=1; \
	$(MAKE) own-checks-metal || status=1; \
	$(MAKE) signoff-capfix || status=1; \
	$(MAKE) own-checks-capfix || status=1; \
	$(MAKE) capfix-report capfix-picture || status=1; \
	wait $$lp || { status=1; echo "gbb_lp: sign-off steps failed"; }; \
	grep -E '^(SIGNOFF|own checks)' $(LP_DIR)/signoff_steps.log; \
	exit $$status

signoff-lp-steps:
	$(MAKE) lp-power-sources
	$(MAKE) lp-signoff

signoff-compact-steps:
	$(MAKE) compact-power-sources
	$(MAKE) compact-signoff
