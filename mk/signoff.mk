# the whole sign-off from a clean checkout: synthesis to GDS, the sign-off command and the own checks of every
# revision, each run even when one before it fails. The base, the 135.04 MHz revision and the 143.27 MHz speed
# grade form one chain, since the ECO rounds start from the base's closed layout. Once the base is built, the
# steppings on its floorplan (gap timeout, its ID stepping, stepping 0x03 and the low-power stepping) follow
# in a second chain, gbb_fix first, and the derivative gbb_compact, which shares no built file, runs beside both.
.PHONY: signoff signoff-released signoff-compact signoff-released-steps signoff-steppings-steps signoff-compact-steps \
  signoff-lp-steps power-sources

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
	mkdir -p $(FIX_DIR); \
	$(MAKE) signoff-steppings-steps > $(FIX_DIR)/signoff_steps.log 2>&1 & steppings=$$!; \
	status=0; \
	signoff run signoff/gbb.toml -j 8 -D layout=$(LAYOUT_DIR) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) signoff-eco || status=1; \
	$(MAKE) own-checks-eco || status=1; \
	$(MAKE) signoff-fast || status=1; \
	$(MAKE) own-checks-fast || status=1; \
	wait $$steppings || { status=1; echo "steppings: sign-off steps failed"; }; \
	grep -E '^(SIGNOFF|own checks)' $(FIX_DIR)/signoff_steps.log; \
	exit $$status

# gbb_fix first, since the others keep its outline and pins, then gbb_lp beside gbb_metal and gbb_capture_fix
signoff-steppings-steps:
	status=0; \
	$(MAKE) signoff-fix || status=1; \
	$(MAKE) own-checks-fix || status=1; \
	mkdir -p $(LP_DIR); \
	$(MAKE) signoff-lp-steps > $(LP_DIR)/signoff_steps.log 2>&1 & lp=$$!; \
	$(MAKE) signoff-metal || status=1; \
	$(MAKE) own-checks-metal || status=1; \
	$(MAKE) signoff-capfix || status=1; \
	$(MAKE) own-checks-capfix || status=1; \
	wait $$lp || { status=1; echo "gbb_lp: sign-off steps failed"; }; \
	grep -E '^(SIGNOFF|own checks)' $(LP_DIR)/signoff_steps.log; \
	exit $$status

signoff-lp-steps:
	$(MAKE) lp-power-sources
	$(MAKE) lp-signoff

signoff-compact-steps:
	$(MAKE) compact-power-sources
	$(MAKE) compact-signoff
