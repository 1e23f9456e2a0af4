# ==============================================================================
# tools.mk
# Command lines of the synthesis, layout, simulation and proof tools
# ==============================================================================

GATESYN := gatesyn
LAYPNR  := laypnr
POPPY   := poppy
EQCHECK := eqcheck

SYNTH_THREADS := 8
TOOL_THREADS  := 4

TOOL_VERSIONS := $(shell $(GATESYN) --version; $(LAYPNR) -version; $(POPPY) --version; $(EQCHECK) --version)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

CELL_LIBS := $(foreach vt,LVT SLVT, \
               $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
             $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

MACRO_LIBS := $(foreach macro,$(MACRO_CELLS),$(LIB_DIR)/$(macro).lib)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# gatesyn's own Tcl prints no SDC copy, so the functional file goes beside the
# netlist as read.
define run_synthesis
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	TMPDIR=/tmp $(GATESYN) --run-record $(SYNTH_DIR)/run_record.txt \
	  tools/synth.tcl $(TOP) $(SYNTH_DIR) $(SYNTH_THREADS) $(FUNC_SDC) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(FUNC_SDC) $(SYNTH_DIR)/$(TOP).sdc
	grep -E "^Warning|FLOW-04[0-2]|SEQ-011|PROOF-001" $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/figures.rpt
endef

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The reference takes the RTL's kit cells (the unit clock gates) and the SRAMs
# from their Liberty.
REF_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(MACRO_LIBS)

# eqcheck refuses a path through a link and inputs in its working folder, so
# it runs in the real folder with its inputs one level below.
#
# Where the reference holds an x (a read past the end of an array of 48
# entries, say), the language leaves the value free and the netlist may take
# any. The job then says golden_x: dont_care, and otherwise free.
comma := ,
empty :=
space := $(empty) $(empty)

define EQUIV_JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/$(TOP).v', 'in/reference.v.boxes']
verilog_design1_top: $(TOP)
verilog_design2_top: $(TOP)
liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),'$(lib)')))]
mode: replace
coarse_cells: true
clock: [clk, ring_clk]
control_rule: off
clock_gates: as_enables
hints: ['in/hints']
threads: $(TOOL_THREADS)
budget_wall_s: 3600
report_json: report.json
log_file: equiv.log
endef
export EQUIV_JOB

define run_equivalence
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	TMPDIR=/tmp $(GATESYN) ref --top $(TOP) $(foreach lib,$(REF_LIBS),--lib $(lib)) \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	cp $(SYNTH_DIR)/$(TOP).v $(EQUIV_DIR)/in/
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	printf '%s\n' "$$EQUIV_JOB" > $(EQUIV_DIR)/job.yaml
	if grep -Eq '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/findings.txt; then \
	  echo 'golden_x: dont_care'; else echo 'golden_x: free'; fi >> $(EQUIV_DIR)/job.yaml
	grep -E '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/findings.txt || true
	cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h "Verdict" $(EQUIV_DIR)/run.log; exit $$status
endef

# ------------------------------------------------------------------------------
# Layout and simulation
# ------------------------------------------------------------------------------

# The stock flow runs on laypnr in place of openroad.
OPENROAD_EXE := $(shell command -v $(LAYPNR))

# Four-state simulation: poppy sim -f LIST --top TOP --seed N
SIMULATE = $(POPPY) sim

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------

# The placed netlist has scan flops, chains and repair buffers. It is compared
# in functional mode: scan_en held at 0, and the scan outputs, which the RTL
# ties low, taken off both designs.
PLACE_EQUIV_DIR := $(BUILD_REAL)/equiv_place

define EQUIV_PLACE_JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/$(TOP).v', 'in/reference.v.boxes']
verilog_design1_top: $(TOP)
verilog_design2_top: $(TOP)
liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(CELL_LIBS) $(PLACE_EXTRA_LIBS) $(MACRO_LIBS),'$(lib)')))]
mode: replace
coarse_cells: true
clock: [clk, ring_clk]
control_rule: off
clock_gates: as_enables
constants: {scan_en: 0}
hints: ['in/hints']
threads: $(TOOL_THREADS)
budget_wall_s: 3600
report_json: report.json
log_file: equiv.log
endef
export EQUIV_PLACE_JOB

# Repair may use RVT cells and scan flops, which synthesis does not.
PLACE_EXTRA_LIBS := $(foreach lib,AO INVBUF OA SIMPLE, \
                      $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(lib)_RVT_SS_nldm_2*.lib*)))

# $(1) work folder, $(2) netlist
define run_netlist_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	TMPDIR=/tmp $(GATESYN) ref --top $(TOP) $(foreach lib,$(REF_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(1)/in/findings.txt -o $(1)/in/reference.v $(RTL_FILES) \
	  > $(1)/reference.log 2>&1 \
	  || { tail -20 $(1)/reference.log; exit 1; }
	python3 scripts/drop_output_port.py scan_out $(2) > $(1)/in/$(TOP).v
	cp -r $(SYNTH_DIR)/hints $(1)/in/hints
	printf '%s\n' "$$EQUIV_PLACE_JOB" > $(1)/job.yaml
	if grep -Eq '^(x|undriven|full_case|parallel_case) ' $(1)/in/findings.txt; then \
	  echo 'golden_x: dont_care'; else echo 'golden_x: free'; fi >> $(1)/job.yaml
	cd $(1) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h "Verdict" $(1)/run.log; exit $$status
endef

run_place_equivalence = $(call run_netlist_equivalence,$(PLACE_EQUIV_DIR),$(FLOW_RESULTS)/3_place.v)

# The ECO's netlist, before layout, against the patched RTL. The hints come
# from synthesis of the patched RTL, since release 1.0's inner stages hold
# the old history logic and leave the proof without a register relation.
ECO_EQUIV_DIR := $(BUILD_REAL)/equiv_eco1

run_eco1_equivalence = $(call run_netlist_equivalence,$(ECO_EQUIV_DIR),$(FLOW_RESULTS)/eco1_1_netlist.v)

# Release 1.2's rewired netlist, before routing, against its RTL, with the
# hints of that RTL's own synthesis. eqcheck pairs registers by name, so it
# reads a copy in which the used spare flops carry their RTL registers' names.
ECO2_EQUIV_DIR := $(BUILD_REAL)/equiv_eco2

define run_eco2_equivalence
	python3 scripts/rename_registers.py --map $(FLOW_RESULTS)/eco2_registers.txt --synth $(SYNTH_DIR)/$(TOP).v \
	  $(FLOW_RESULTS)/eco2_1_netlist.v > $(FLOW_RESULTS)/eco2_1_netlist_proof.v
	$(call run_netlist_equivalence,$(ECO2_EQUIV_DIR),$(FLOW_RESULTS)/eco2_1_netlist_proof.v)
endef

# ------------------------------------------------------------------------------
# Equivalence of release 1.3 with release 1.2
# ------------------------------------------------------------------------------

# The recovery changes flavours and drives alone, so the routed netlist is
# compared with release 1.2's final netlist register by register, scan
# included, with every flavour's library.
ECO3_EQUIV_DIR := $(BUILD_REAL)/equiv_eco3
ECO3_LIBS      := $(foreach vt,LVT RVT SLVT, \
                    $(foreach lib,AO INVBUF OA SIMPLE, \
                      $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(lib)_$(vt)_SS_nldm_2*.lib*))) \
                    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                  $(MACRO_LIBS)

# $(1) netlist, $(2) work folder
define run_eco3_equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	cp $(basename $(ECO3_BASE_DB)).v $(2)/in/release1_2.v
	cp $(1) $(2)/in/$(TOP).v
	cd $(2) && $(EQCHECK) in/release1_2.v in/$(TOP).v --top $(TOP) $(foreach lib,$(ECO3_LIBS),--lib $(lib)) \
	  --paired --clock clk --clock ring_clk --threads $(TOOL_THREADS) --wall 1800 \
	  --report report.json --log equiv.log > run.log 2>&1; \
	  status=$$?; grep -hE "^(EQUIVALENT|NOT EQUIVALENT|NO ANSWER|REFUSED)" run.log || tail -5 run.log; exit $$status
endef

# The same proof on a copy with one gate of another function must fail.
define run_eco3_equivalence_bad
	sed '0,/AND2x2_ASAP7_75t_\(L\|R\|SL\) /s//OR2x2_ASAP7_75t_R /' $(FLOW_RESULTS)/eco3_2_route.v \
	  > $(FLOW_RESULTS)/eco3_2_route_bad.v
	! cmp -s $(FLOW_RESULTS)/eco3_2_route.v $(FLOW_RESULTS)/eco3_2_route_bad.v
	if $(MAKE) --no-print-directory eco3-equiv-run-bad; then \
	  echo "eco3-equiv-bad: FAIL the proof passed a netlist with an OR gate for an AND gate"; exit 1; \
	else \
	  echo "eco3-equiv-bad: PASS the proof fails on a netlist with an OR gate for an AND gate"; \
	fi
endef
