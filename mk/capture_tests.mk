# ring tests of the frozen and the derivative's capture units against the deviation, and of stepping 0x03's
# copy against the fixed stop (Design review, rows 32 and 36), short enough for every landing
CAPTURE_TESTS_DIR ?= build/capture_tests
CAPTURE_TESTS_PATCH ?=

.PHONY: capture-tests

capture-tests: $(CAPFIX_SRC)/applied
	$(PYTHON_EXE) scripts/capture_tests.py --work $(CAPTURE_TESTS_DIR) $(addprefix --patch ,$(CAPTURE_TESTS_PATCH))

NEEDS_capture-tests := $(SIM_TOOL) $(PYTHON_EXE) patch env:PDK_ROOT dir:$(PDK_ROOT)/ihp-sg13g2/libs.ref

# the ring tests with the known misses of every capture unit (Design review, row C7), outside CI: a window that
# opens on a full ring is dropped without an overrun pulse, so this target fails until the units are fixed
.PHONY: capture-known-misses
capture-known-misses: $(CAPFIX_SRC)/applied
	$(PYTHON_EXE) scripts/capture_tests.py --work $(CAPTURE_TESTS_DIR)_misses --plusarg +known_misses

NEEDS_capture-known-misses := $(NEEDS_capture-tests)

# the derivative's write-buffer sweep (Design review, row 31), outside CI: bursts of 1, 17, 33 and 49
# samples at every cycle of the two replays of a held window of 8,184 samples, which last 4,094 cycles
COMPACT_SWEEP_DIR ?= build/capture_sweep
COMPACT_SWEEP_JOBS ?= 8
COMPACT_SWEEP_SPAN ?= 4094
COMPACT_SWEEP_RUNS ?= 16376
COMPACT_SWEEP_PATCH ?=

.PHONY: compact-sweep

compact-sweep:
	$(PYTHON_EXE) scripts/capture_sweep.py --work $(COMPACT_SWEEP_DIR) --jobs $(COMPACT_SWEEP_JOBS) \
	  --span $(COMPACT_SWEEP_SPAN) --expected $(COMPACT_SWEEP_RUNS) $(if $(COMPACT_SWEEP_PATCH),--patch $(COMPACT_SWEEP_PATCH))

NEEDS_compact-sweep := $(SIM_TOOL) $(PYTHON_EXE) patch
