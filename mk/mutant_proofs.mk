# formal proofs that the surviving control mutants 93 and 103 equal the design, outside CI; the planted
# target runs the same harnesses on bad inputs, where each run must end in a counterexample
MUTANT_PROOFS_DIR ?= build/mutant_proofs
MUTANT_PROOFS_JOBS ?= 4

.PHONY: mutant-proofs mutant-proofs-planted mutant-traces

mutant-proofs:
	scripts/mutant_proofs.sh $(MUTANT_PROOFS_DIR) $(MUTANT_PROOFS_JOBS) proof

mutant-proofs-planted:
	scripts/mutant_proofs.sh $(MUTANT_PROOFS_DIR)_planted $(MUTANT_PROOFS_JOBS) planted

# mutants that differ at their module's outputs: each must end in a counterexample with its trace, and the
# unpatched copy must prove equal on the same miter
mutant-traces: $(LP_SRC)/applied
	TMPDIR=/tmp scripts/mutant_proofs.sh $(MUTANT_PROOFS_DIR)_traces $(MUTANT_PROOFS_JOBS) traces $(LP_SRC)/rtl

NEEDS_mutant-proofs := sby yosys yosys-abc yosys-smtbmc z3 patch
NEEDS_mutant-proofs-planted := $(NEEDS_mutant-proofs)
NEEDS_mutant-traces := $(NEEDS_mutant-proofs)
