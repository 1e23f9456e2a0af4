# ==============================================================================
# compact.mk
# Equivalence proofs of the compact derivative's SRAM wrapper
# ==============================================================================

# Release 1.2's tree is read and never rebuilt here.
ECO2_TREE ?= build/eco2

# eqcheck refuses a path through a link, and build/ is normally one.
COMPACT_PROOF_DIR := $(or $(realpath build),$(error compact.mk: no build folder in $(CURDIR)))/compact_proofs

COMPACT_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
COMPACT_SEQ_LIB  := $(COMPACT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
COMPACT_BOX_LIBS := $(COMPACT_LIB_DIR)/fakeram7_256x32.lib $(COMPACT_LIB_DIR)/fakeregfile_32x46.lib

# ------------------------------------------------------------------------------
# RTL trees
# ------------------------------------------------------------------------------

# Release 1.2's RTL, and the derivative's: the same files with the SRAM
# wrapper of two 256x64 halves. The default derivative tree is assembled in
# the work folder by compact-rtl-tree.
RELEASE1_2_RTL   ?= $(ECO2_TREE)/rtl
COMPACT_WRAPPER  ?= rtl/compact/srs_sram_256x128.sv
COMPACT_RTL_TREE := $(COMPACT_PROOF_DIR)/rtl_compact
COMPACT_RTL      ?= $(COMPACT_RTL_TREE)

RELEASE1_2_WRAPPER = $(RELEASE1_2_RTL)/srs_sram_256x128.sv

# ------------------------------------------------------------------------------
# Proof steps
# ------------------------------------------------------------------------------

# eqcheck reads only a netlist as the candidate, so each candidate RTL is
# synthesized and its netlist is proved twice: against its own RTL, which
# ties it to the source, and against the golden RTL, which is the claim.
# Registers are free in both, because the halves' flops have no partner by
# name in the single macro.

# $(1) output, $(2) top, $(3) libraries, $(4) further flags, $(5) sources
define compact_reference
	TMPDIR=/tmp $(GATESYN) ref --top $(2) $(foreach lib,$(3),--lib $(lib)) $(4) \
	  --findings $(basename $(1)).findings -o $(1) $(5) > $(basename $(1)).log 2>&1 \
	  || { tail -20 $(basename $(1)).log; exit 1; }
endef

# $(1) work folder, $(2) top, $(3) further flags, $(4) sources
define compact_synthesis
	TMPDIR=/tmp $(GATESYN) --top $(2) $(foreach lib,$(CELL_LIBS) $(COMPACT_BOX_LIBS),--lib $(lib)) $(3) \
	  --same-polarity --registers keep --threads $(TOOL_THREADS) --stages $(1)/in/stages \
	  -o $(1)/in/candidate.v $(4) > $(1)/synthesis.log 2>&1 \
	  || { tail -20 $(1)/synthesis.log; exit 1; }
	grep -E "PROOF-001|FLOW-040" $(1)/synthesis.log
endef

# Where the golden's findings name an x, the netlist may take any value
# there, as in the equivalence of the main flow.
#
# $(1) work folder, $(2) job name, $(3) golden, $(4) top, $(5) clocks
define compact_proof
	{ echo "input_paths:"; \
	  echo "  - ['in/$(3).v', 'in/$(3).v.boxes']"; \
	  echo "  - ['in/candidate.v', 'in/candidate_rtl.v.boxes']"; \
	  echo "verilog_design1_top: $(4)"; \
	  echo "verilog_design2_top: $(4)"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(CELL_LIBS) $(COMPACT_BOX_LIBS),'$(lib)')))]"; \
	  echo "mode: replace"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $(5)))]"; \
	  $(if $(word 2,$(5)),echo "control_rule: off";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: $(2).json"; \
	  echo "log_file: $(2)_equiv.log"; \
	  if grep -Eq '^(x|undriven|full_case|parallel_case) ' $(1)/in/$(3).findings; then \
	    echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	} > $(1)/$(2).yaml
	cd $(1) && $(EQCHECK) --config $(2).yaml > $(2).log 2>&1; echo $$? > $(2).status
	grep -h "Verdict" $(1)/$(2).log || tail -5 $(1)/$(2).log
endef

# $(1) work folder, $(2) job name
compact_passed = test "$$(cat $(1)/$(2).status)" = 0

# ------------------------------------------------------------------------------
# Wrapper of two halves against the single macro
# ------------------------------------------------------------------------------

# The wrappers run with the macros' behavioural models, so that the proof
# covers the memories too (32,768 bits, built from flops).
COMPACT_WRAPPER_DIR := $(COMPACT_PROOF_DIR)/wrapper

# $(1) work folder, $(2) candidate wrapper
define run_compact_wrapper_proof
	rm -rf $(1) && mkdir -p $(1)/in
	$(call compact_reference,$(1)/in/golden.v,srs_sram_256x128,,,$(RELEASE1_2_WRAPPER) tb/macros/fakeram_256x128.v)
	$(call compact_reference,$(1)/in/candidate_rtl.v,srs_sram_256x128,,,$(2) tb/macros/fakeram_256x64.v)
	$(call compact_synthesis,$(1),srs_sram_256x128,--mem-max-bits 32768,$(2) tb/macros/fakeram_256x64.v)
	$(call compact_proof,$(1),netlist,candidate_rtl,srs_sram_256x128,clk)
	@$(call compact_passed,$(1),netlist) \
	  || { echo "compact-wrapper-check: FAIL the halves' netlist differs from their own RTL"; exit 1; }
	$(call compact_proof,$(1),wrapper,golden,srs_sram_256x128,clk)
endef

.PHONY: compact-wrapper-check compact-wrapper-check-bad

compact-wrapper-check:
	$(call run_compact_wrapper_proof,$(COMPACT_WRAPPER_DIR),$(COMPACT_WRAPPER))
	@$(call compact_passed,$(COMPACT_WRAPPER_DIR),wrapper) \
	  && echo "compact-wrapper-check: PASS two 256x64 halves equal one 256x128 macro, memories included" \
	  || { echo "compact-wrapper-check: FAIL the halves differ from the 256x128 macro"; exit 1; }

# Write data swapped between the halves, with the read data as before
compact-wrapper-check-bad:
	mkdir -p $(COMPACT_WRAPPER_DIR)_bad
	sed -e 's/wdata\[63:0\]/wdata[upper]/' -e 's/wdata\[127:64\]/wdata[63:0]/' -e 's/wdata\[upper\]/wdata[127:64]/' \
	  $(COMPACT_WRAPPER) > $(COMPACT_WRAPPER_DIR)_bad/srs_sram_256x128.sv
	sed -n "/u_macro_lo/,/);/p" $(COMPACT_WRAPPER_DIR)_bad/srs_sram_256x128.sv | grep -q "wdata\[127:64\]"
	$(call run_compact_wrapper_proof,$(COMPACT_WRAPPER_DIR)_bad/run,$(COMPACT_WRAPPER_DIR)_bad/srs_sram_256x128.sv)
	@if $(call compact_passed,$(COMPACT_WRAPPER_DIR)_bad/run,wrapper); then \
	  echo "compact-wrapper-check-bad: FAIL the proof passed a wrapper with the halves' write data swapped"; exit 1; \
	elif [ "$$(cat $(COMPACT_WRAPPER_DIR)_bad/run/wrapper.status)" = 1 ] \
	  && grep -q "Found difference for PO: rdata\[" $(COMPACT_WRAPPER_DIR)_bad/run/wrapper.log; then \
	  echo "compact-wrapper-check-bad: PASS the proof fails on a wrapper with the halves' write data swapped"; \
	else echo "compact-wrapper-check-bad: FAIL the proof failed for another reason"; exit 1; fi

# ------------------------------------------------------------------------------
# Derivative's RTL against release 1.2's
# ------------------------------------------------------------------------------

# The wrapper is a black box in both designs and is compared at its pins, so
# the proof covers every other file and each of the seven wrappers' ports and
# connections.
COMPACT_RTL_DIR := $(COMPACT_PROOF_DIR)/rtl_equiv
COMPACT_REF_LIBS = $(COMPACT_SEQ_LIB) $(COMPACT_BOX_LIBS)
COMPACT_BOX      := --blackbox srs_sram_256x128

# The shell's globs read the folders, because the bad copy is made in the
# same recipe, after make has expanded it.
#
# $(1) work folder, $(2) candidate RTL folder
define run_compact_rtl_proof
	@test -d $(RELEASE1_2_RTL) \
	  || { echo "compact-rtl-equiv: FAIL no release 1.2 RTL in $(RELEASE1_2_RTL) (make eco2-tree)"; exit 1; }
	@cmp -s $(COMPACT_WRAPPER) $(2)/srs_sram_256x128.sv \
	  || { echo "compact-rtl-equiv: FAIL $(2) does not hold the wrapper of two halves"; exit 1; }
	rm -rf $(1) && mkdir -p $(1)/in
	$(call compact_reference,$(1)/in/golden.v,clarinet_srs,$(COMPACT_REF_LIBS),$(COMPACT_BOX),$(RELEASE1_2_RTL)/*.sv)
	$(call compact_reference,$(1)/in/candidate_rtl.v,clarinet_srs,$(COMPACT_REF_LIBS),$(COMPACT_BOX),$(2)/*.sv)
	$(call compact_synthesis,$(1),clarinet_srs,$(COMPACT_BOX),$(2)/*.sv)
	$(call compact_proof,$(1),netlist,candidate_rtl,clarinet_srs,clk ring_clk)
	@$(call compact_passed,$(1),netlist) \
	  || { echo "compact-rtl-equiv: FAIL the derivative's netlist differs from its own RTL"; exit 1; }
	$(call compact_proof,$(1),rtl,golden,clarinet_srs,clk ring_clk)
endef

.PHONY: compact-rtl-tree compact-rtl-equiv compact-rtl-equiv-bad

compact-rtl-tree:
	rm -rf $(COMPACT_RTL_TREE) && mkdir -p $(COMPACT_RTL_TREE)
	cp $(RELEASE1_2_RTL)/*.sv $(COMPACT_RTL_TREE)/
	cp $(COMPACT_WRAPPER) $(COMPACT_RTL_TREE)/srs_sram_256x128.sv

# A tree given in COMPACT_RTL is taken as it stands.
COMPACT_RTL_STEP := $(if $(filter $(COMPACT_RTL_TREE),$(COMPACT_RTL)),compact-rtl-tree)

compact-rtl-equiv: $(COMPACT_RTL_STEP)
	$(call run_compact_rtl_proof,$(COMPACT_RTL_DIR),$(COMPACT_RTL))
	@$(call compact_passed,$(COMPACT_RTL_DIR),rtl) \
	  && echo "compact-rtl-equiv: PASS the derivative's RTL equals release 1.2's, the SRAM wrapper a black box in both" \
	  || { echo "compact-rtl-equiv: FAIL the derivative's RTL differs from release 1.2's"; exit 1; }

# The corner turn's chip enable as the AND of write and read select, in a
# copy of the derivative's RTL
compact-rtl-equiv-bad: $(COMPACT_RTL_STEP)
	rm -rf $(COMPACT_RTL_DIR)_bad && mkdir -p $(COMPACT_RTL_DIR)_bad/rtl
	cp $(COMPACT_RTL)/*.sv $(COMPACT_RTL_DIR)_bad/rtl/
	sed -i 's/^\( *\.ce *(write_select\) || \(read_select),\)$$/\1 \&\& \2/' $(COMPACT_RTL_DIR)_bad/rtl/srs_corner_turn.sv
	grep -q "(write_select && read_select)" $(COMPACT_RTL_DIR)_bad/rtl/srs_corner_turn.sv
	$(call run_compact_rtl_proof,$(COMPACT_RTL_DIR)_bad/run,$(COMPACT_RTL_DIR)_bad/rtl)
	@if $(call compact_passed,$(COMPACT_RTL_DIR)_bad/run,rtl); then \
	  echo "compact-rtl-equiv-bad: FAIL the proof passed a corner turn with its chip enable changed"; exit 1; \
	elif [ "$$(cat $(COMPACT_RTL_DIR)_bad/run/rtl.status)" = 1 ] \
	  && grep -q "Found difference for PO: u_corner_turn\.g_sram\[[0-3]\]\.u_sram\.ce " $(COMPACT_RTL_DIR)_bad/run/rtl.log; then \
	  echo "compact-rtl-equiv-bad: PASS the proof fails on a corner turn with its chip enable changed"; \
	else echo "compact-rtl-equiv-bad: FAIL the proof failed for another reason"; exit 1; fi
