# landing checks: the bench and its mutants, the derivative's bench, mutants and planted faults on its own RTL,
# the model, the ring tests of the capture units, the erratum fix's benches on its patched copy, the flow
# through placement, equivalence of the placed netlist, the early sign-off and the floorplan targets, and the
# derivative's and the low-power stepping's placement, floorplan targets and early sign-off, with the stepping's
# placed netlist proved against its patched RTL
CI_DIR := build/ci
CI_JOBS ?= 8

.PHONY: ci ci-function ci-compact-function ci-model ci-capfix ci-flow ci-early ci-compact ci-lp

ci: ci-function ci-compact-function ci-model capture-tests ci-capfix ci-flow ci-early ci-compact ci-lp

ci-function:
	signoff run signoff/gbb.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_DIR)/function

# gbb_compact's own copies of the capture unit, the top and the snapshot memory (rtl/compact/) meet no other
# bench here but the capture unit's ring tests: the derivative's locked bench, its directed and repair
# benches (under coverage and mutants) and its planted faults, each of which must fail the bench or its
# named run
ci-compact-function:
	signoff run signoff/gbb_compact.toml --only design,bench,coverage,mutants,faults -j $(CI_JOBS) \
	  --out $(CI_DIR)/compact_function

ci-model:
	python3 model/test_model.py

# gbb_capture_fix: model checks, the locked bench and the directed benches on the fixed copy, and the
# directed benches failing with the capture term reverted
ci-capfix: capfix-model capfix-directed capfix-negative
	signoff run signoff/gbb_capture_fix.toml --only design,bench -j 4 --out $(CI_DIR)/capfix_function

ci-flow:
	$(MAKE) synth
	$(MAKE) rdc-check
	$(MAKE) place check-floorplan LAYOUT_DIR=$(CI_DIR)/layout
	$(MAKE) equiv-place LAYOUT_DIR=$(CI_DIR)/layout

ci-early: ci-flow
	signoff run signoff/gbb.toml --early $(CI_DIR)/layout/3_place.def --out $(CI_DIR)/early

ci-compact:
	$(MAKE) compact-check-floorplan COMPACT_DIR=$(CI_DIR)/compact
	signoff run signoff/gbb_compact.toml --early $(CI_DIR)/compact/3_place.def --out $(CI_DIR)/compact_early


ci-lp:
	$(MAKE) lp-check-floorplan LP_DIR=$(CI_DIR)/lp
	$(MAKE) lp-equiv-place LP_DIR=$(CI_DIR)/lp
	signoff run signoff/gbb_lp.toml --early $(CI_DIR)/lp/3_place.def --out $(CI_DIR)/lp_early
