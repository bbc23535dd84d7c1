# metal-only erratum fix gbb_capture_fix (stepping 0x03): gbb_metal's function with the capture unit's
# window-sample term qualified by the stop, mapped onto spare cells of gbb_metal's unfilled routed database
CAPFIX_DIR ?= build/capture_fix
CAPFIX_SRC := $(CAPFIX_DIR)/src
CAPFIX_SYNTH_DIR := $(CAPFIX_DIR)/synth
CAPFIX_SYNTH_NETLIST := $(CAPFIX_SYNTH_DIR)/gbb_synth.v
CAPFIX_PATCHES := eco/capture_fix/capture.patch eco/capture_fix/core_regs.patch eco/capture_fix/tb.patch \
  eco/capture_fix/model.patch

.PHONY: capfix-sources capfix-model

# gbb_metal's patched copies with the fix on top
capfix-sources: $(CAPFIX_SRC)/applied

$(CAPFIX_SRC)/sources.inputs: FORCE
	@$(call content_stamp,$(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*) $(FIX_PATCHES) $(METAL_PATCHES) \
	  $(CAPFIX_PATCHES))

$(CAPFIX_SRC)/rtl.inputs: $(CAPFIX_SRC)/applied FORCE
	@$(call content_stamp,$(CAPFIX_SRC)/rtl/*.sv)

capfix-model: $(CAPFIX_SRC)/applied
	cd $(CAPFIX_SRC) && python3 model/test_model.py

$(CAPFIX_SRC)/applied: $(CAPFIX_SRC)/sources.inputs
	rm -rf $(CAPFIX_SRC)/rtl $(CAPFIX_SRC)/tb $(CAPFIX_SRC)/model $(CAPFIX_SRC)/tests
	cp -r rtl tb model tests $(CAPFIX_SRC)/
	for patch in $(FIX_PATCHES) $(METAL_PATCHES) $(CAPFIX_PATCHES); do \
	  patch -p1 -s -d $(CAPFIX_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@
