# ==============================================================================
# checks.mk
# Simulator command lines of the project checks
# ==============================================================================

POPPY ?= poppy

# Netlists run from an unknown state with cell models and no timing.
CHECK_SIMULATOR := $(POPPY) sim -nospecify --threads $(CHECK_THREADS) --seed 1 --top {top} -f {files}

# The power runs start the design from random known values, as sign-off's
# gate-level runs do, so that the bench passes and no unknown toggles count.
CHECK_ACTIVITY_SIMULATOR := $(POPPY) sim -nospecify --threads $(CHECK_THREADS) --seed 1 \
  --two-state=random:1 --two-state-module clarinet_srs --top {top} -f {files}

# ------------------------------------------------------------------------------
# Mutant proofs
# ------------------------------------------------------------------------------

# Equivalence proofs behind the mutants that no port sequence shows; each
# mutant and its edits are synthesized with tools/synth.tcl.
MUTANT_PROOF = python3 tools/mutant_proof.py $(1) --work $(2) --top $(TOP) \
  --sdc $(FUNC_SDC) --rtl rtl $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) \
  $(foreach lib,$(REF_LIBS),--ref-lib $(lib)) --threads 3

MUTANT_PROOF_DIR ?= build/mutant_proof

mutant-proof:
	$(call MUTANT_PROOF,tools/mutant_proofs.txt,$(MUTANT_PROOF_DIR))

# Obligations still undecided, each with its own budget of 20 minutes. The
# target fails until every one of them is proven.
.PHONY: mutant-proof-open
mutant-proof-open:
	$(call MUTANT_PROOF,tools/mutant_proofs_open.txt,$(MUTANT_PROOF_DIR)_open) --budget 1200

# Every output in every cycle of the bench's runs, each listed mutant
# against the original, in the four-state simulator
mutant-trace:
	python3 tools/mutant_trace.py tools/mutant_traces.txt --work build/mutant_trace --jobs 4
