# low-power stepping: own checks of the power patch against gbb_metal's RTL, outside CI
LP_CHECKS_DIR ?= $(LP_DIR)/checks
LP_CAPTURE_PATCH ?=

.PHONY: lp-capture-tests

# the ring tests on the patched capture unit
lp-capture-tests: $(LP_SRC)/applied
	$(PYTHON_EXE) scripts/capture_tests.py --work $(LP_CHECKS_DIR)/capture_tests --units lp \
	  $(if $(LP_CAPTURE_PATCH),--patch lp=$(LP_CAPTURE_PATCH))
