# low-power stepping: own checks of the power patch against gbb_metal's RTL, outside CI
LP_CHECKS_DIR ?= $(LP_DIR)/checks
LP_EQUIVALENCE_PATCH ?=
LP_EQUIVALENCE_JOBS ?= 4
LP_EQUIVALENCE_TIMEOUT ?= 1800
LP_CAPTURE_PATCH ?=

.PHONY: lp-port-equivalence lp-capture-tests

# every output of each patched module against gbb_metal's module, in every cycle after a common reset; TMPDIR is
# short because the proof's abc can hang under a long one
lp-port-equivalence: $(LP_SRC)/applied $(METAL_SRC)/applied
	TMPDIR=/tmp $(PYTHON_EXE) scripts/lp_port_equivalence.py --gold $(METAL_SRC)/rtl --revised $(LP_SRC)/rtl \
	  --work $(LP_CHECKS_DIR)/port_equivalence --jobs $(LP_EQUIVALENCE_JOBS) --timeout $(LP_EQUIVALENCE_TIMEOUT) \
	  $(if $(LP_EQUIVALENCE_PATCH),--patch $(LP_EQUIVALENCE_PATCH))

# the ring tests on the patched capture unit
lp-capture-tests: $(LP_SRC)/applied
	$(PYTHON_EXE) scripts/capture_tests.py --work $(LP_CHECKS_DIR)/capture_tests --units lp \
	  $(if $(LP_CAPTURE_PATCH),--patch lp=$(LP_CAPTURE_PATCH))
