# the port-level bench of the RTL repair on every revision's RTL: the base (at the periods of gbb, gbb_eco and
# gbb_fast), the derivative and the patched copies of gbb_fix, gbb_metal, gbb_capture_fix and gbb_lp
REPAIR_DIR ?= build/repair
REPAIR_REVISIONS := base eco fast compact fix metal capfix lp
REPAIR_ARGS_base := --config signoff/gbb.toml
REPAIR_ARGS_eco := --config signoff/gbb_eco.toml
REPAIR_ARGS_fast := --config signoff/gbb_fast.toml
REPAIR_ARGS_compact := --config signoff/gbb_compact.toml
REPAIR_ARGS_lp := --config signoff/gbb_lp.toml
REPAIR_ARGS_fix := --config signoff/gbb_fix.toml
REPAIR_ARGS_metal := --config signoff/gbb_metal.toml
REPAIR_ARGS_capfix := --config signoff/gbb_capture_fix.toml
REPAIR_SOURCES_fix := $(FIX_SRC)/applied
REPAIR_SOURCES_metal := $(METAL_SRC)/applied
REPAIR_SOURCES_capfix := $(CAPFIX_SRC)/applied
REPAIR_SOURCES_lp := $(LP_SRC)/applied

repair_bench = $(PYTHON_EXE) scripts/directed_bench.py $(REPAIR_ARGS_$(1)) --top gbb_repair_tb --work $(REPAIR_DIR)/$(1)

.PHONY: repair-tests repair-directed repair-faults

repair-tests: $(foreach revision,$(REPAIR_REVISIONS),$(REPAIR_SOURCES_$(revision)))
	status=0; \
	$(foreach revision,$(REPAIR_REVISIONS),echo "$(revision):"; $(call repair_bench,$(revision)) || status=1;) \
	if [ $$status -ne 0 ]; then echo "the repair bench failed on a revision (listed above)"; fi; exit $$status

# one revision, REPAIR_REVISION, and one run of it with REPAIR_PLUSARGS
REPAIR_REVISION ?= base
REPAIR_PLUSARGS ?=

repair-directed: $(REPAIR_SOURCES_$(REPAIR_REVISION))
	$(call repair_bench,$(REPAIR_REVISION)) $(if $(REPAIR_PLUSARGS),--plusargs "$(REPAIR_PLUSARGS)")

# each item's mend reverted, or a surviving mutant planted, in a copy of every revision's RTL, where the
# item's run must fail on its figure
repair-faults: $(foreach revision,$(REPAIR_REVISIONS),$(REPAIR_SOURCES_$(revision)))
	$(PYTHON_EXE) scripts/repair_faults.py --work $(REPAIR_DIR)/faults
