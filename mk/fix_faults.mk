# faults of gbb_fix's gap wait timeout, planted one at a time in copies of its patched sources, where the run
# gap_timeout must fail; FIX_FAULTS_ARGS passes more options to the judge (--only, --patch NAME=FILE)
FIX_FAULTS_DIR ?= $(FIX_DIR)/faults
FIX_FAULTS_ARGS ?=

.PHONY: fix-faults
fix-faults: $(FIX_SRC)/applied
	$(PYTHON_EXE) scripts/fix_faults.py --sources $(FIX_SRC) --work $(FIX_FAULTS_DIR) $(FIX_FAULTS_ARGS)
