# ring tests of the frozen, the derivative's and stepping 0x03's capture units: a stop that meets a window
# sample seals the window before it, and a window that opens on a full ring pulses overrun (Design review,
# rows 32 and 36), short enough for every landing
CAPTURE_TESTS_DIR ?= build/capture_tests
CAPTURE_TESTS_PATCH ?=

.PHONY: capture-tests

capture-tests: $(CAPFIX_SRC)/applied
	$(PYTHON_EXE) scripts/capture_tests.py --work $(CAPTURE_TESTS_DIR) $(addprefix --patch ,$(CAPTURE_TESTS_PATCH))

NEEDS_capture-tests := $(SIM_TOOL) $(PYTHON_EXE) patch env:PDK_ROOT dir:$(PDK_ROOT)/ihp-sg13g2/libs.ref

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
