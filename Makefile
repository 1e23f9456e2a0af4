# ==============================================================================
# Makefile
# Build and check targets of clarinet_srs
# ==============================================================================

TOP       := clarinet_srs
RTL_FILES := $(sort $(wildcard rtl/*.sv))
FUNC_SDC  := constraints/clarinet_srs_func.sdc
SHIFT_SDC := constraints/clarinet_srs_shift.sdc
CONFIG    := signoff/clarinet_srs.toml
LIMITS    := signoff/clarinet_srs.limits.toml

# build/ is normally a link into /var/cache; a plain folder serves as well.
$(shell if [ -L build ]; then mkdir -p "$$(readlink build)"; else mkdir -p build; fi)
BUILD_REAL := $(realpath build)

SYNTH_DIR := build/synth
EQUIV_DIR := $(BUILD_REAL)/equiv
EARLY_DIR := build/signoff_early
BENCH_DIR := build/signoff_bench

SIGNOFF_CORES := 4

.DELETE_ON_ERROR:
.PHONY: all synth equiv equiv-place early early-place bench function ci signoff

all: synth equiv

include tools/tools.mk
include flow/flow.mk
-include scripts/checks.mk

# ------------------------------------------------------------------------------
# Content keys
# ------------------------------------------------------------------------------

# A checkout is laid anew with fresh dates, so each stage is keyed on the
# content of its inputs. The stamp's name carries the key, and a stage reruns
# when no stamp of its present key exists. Later stages take the keys of
# earlier ones into their own, so their order-only prerequisites never compare
# dates.
content_key = $(shell { cat $(1); echo '$(2)'; } | sha256sum | cut -c1-16)

SYNTH_KEY := $(call content_key,Makefile tools/tools.mk tools/synth.tcl $(FUNC_SDC) $(RTL_FILES),$(TOOL_VERSIONS))
EQUIV_KEY := $(call content_key,Makefile tools/tools.mk,$(SYNTH_KEY))
EARLY_KEY := $(call content_key,Makefile $(FUNC_SDC) $(SHIFT_SDC) $(CONFIG) $(LIMITS),$(SYNTH_KEY))

SYNTH_STAMP := $(SYNTH_DIR)/done.$(SYNTH_KEY)
EQUIV_STAMP := $(EQUIV_DIR)/done.$(EQUIV_KEY)
EARLY_STAMP := $(EARLY_DIR)/done.$(EARLY_KEY)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(SYNTH_STAMP)

$(SYNTH_STAMP):
	$(run_synthesis)
	touch $@

# ------------------------------------------------------------------------------
# Equivalence of the synthesized netlist with the RTL
# ------------------------------------------------------------------------------

equiv: $(EQUIV_STAMP)

$(EQUIV_STAMP): | $(SYNTH_STAMP)
	$(run_equivalence)
	touch $@

# ------------------------------------------------------------------------------
# Sign-off checks
# ------------------------------------------------------------------------------

early: $(EARLY_STAMP)

$(EARLY_STAMP): | $(SYNTH_STAMP)
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(SYNTH_DIR)/$(TOP).v --out $(EARLY_DIR)
	touch $@

# The lock check compares the project with a folder outside the checkout, so
# the bench target always runs.
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BENCH_DIR)

# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------

# The placed netlist, with scan flops, chains and repair buffers, against the
# RTL in functional mode.
equiv-place: flow-place
	$(run_place_equivalence)

early-place: flow-place
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_RESULTS)/3_place.def --out build/signoff_early_place

# ------------------------------------------------------------------------------
# Continuous integration and full sign-off
# ------------------------------------------------------------------------------

# The function group with coverage and mutants, the flow through placement
# with its checks, equivalence of the placed netlist and the early sign-off
# of the placed layout.
function:
	signoff run $(CONFIG) -j 8 --only lock,design,bench,coverage,mutants --out build/signoff_function

ci:
	bash scripts/ci.sh

# Every level from a clean checkout to GDS, then the whole sign-off run and
# the project's own checks.
signoff: flow-final
	signoff run $(CONFIG) -j 8 --record --out build/signoff/$(TOP)
	$(MAKE) -k checks
