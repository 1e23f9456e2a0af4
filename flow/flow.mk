# =============================================================================
# flow.mk
# Layout stages from the netlist to GDS
# =============================================================================

TOP          ?= clarinet_srs
FUNC_SDC     ?= constraints/clarinet_srs_func.sdc
SYNTH_DIR    ?= build/synth

FLOW_DIR     := flow
FLOW_RESULTS ?= build/flow
FLOW_LOGS    ?= $(FLOW_RESULTS)/logs
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Threads are pinned, so that a stage gives the same layout on every run.
NUM_CORES    ?= 8

# The netlist comes from synthesis unless one is named.
NETLIST      ?= $(SYNTH_DIR)/$(TOP).v
NETLIST_STEP ?= synth

# A layout that replaces another in its place takes that one's pins (PIN_DEF)
# and may carry spare groups (SPARE_GROUPS) and a wider setup margin in the
# repairs of the tree and routing stages (SETUP_MARGIN, ps). Only the grade
# and the compact derivative set them. The derivative also has its own
# outline (CORE_ROWS), macro and pin plan (MACRO_PLAN, a script in the flow
# folder), macros (MACRO_CELLS), hold repair left to the routed stages
# (HOLD_AFTER_ROUTE), an electrical repair after each hold repair
# (REPAIR_AFTER_HOLD), a setup repair in the routed ECO (ECO_SETUP_REPAIR),
# and a setup floor on the macros' paths and a slew limit in the threshold
# recovery (ECO3_MACRO_FLOOR, ECO3_MAX_SLEW, ps).
PIN_DEF           ?=
SPARE_GROUPS      ?=
SPARE_REACH       ?=
SETUP_MARGIN      ?=
CORE_ROWS         ?=
MACRO_PLAN        ?=
REPAIR_AFTER_HOLD ?=
HOLD_AFTER_ROUTE  ?=
ECO_SETUP_REPAIR  ?=
ECO3_MACRO_FLOOR  ?=
ECO3_MAX_SLEW     ?=
MACRO_CELLS       ?= fakeram_256x128 fakeram7_256x32 fakeregfile_32x46

FLOW_ENV = \
  $(if $(PIN_DEF),PIN_DEF=$(PIN_DEF)) \
  $(if $(SPARE_GROUPS),SPARE_GROUPS=$(SPARE_GROUPS)) \
  $(if $(SPARE_REACH),SPARE_REACH=$(SPARE_REACH)) \
  $(if $(SETUP_MARGIN),SETUP_MARGIN=$(SETUP_MARGIN)) \
  $(if $(CORE_ROWS),CORE_ROWS=$(CORE_ROWS)) \
  $(if $(MACRO_PLAN),MACRO_PLAN=$(MACRO_PLAN)) \
  $(if $(REPAIR_AFTER_HOLD),REPAIR_AFTER_HOLD=$(REPAIR_AFTER_HOLD)) \
  $(if $(HOLD_AFTER_ROUTE),HOLD_AFTER_ROUTE=$(HOLD_AFTER_ROUTE)) \
  $(if $(ECO_SETUP_REPAIR),ECO_SETUP_REPAIR=$(ECO_SETUP_REPAIR)) \
  $(if $(ECO3_MACRO_FLOOR),ECO3_MACRO_FLOOR=$(ECO3_MACRO_FLOOR)) \
  $(if $(ECO3_MAX_SLEW),ECO3_MAX_SLEW=$(ECO3_MAX_SLEW)) \
  MACRO_CELLS="$(MACRO_CELLS)" \
  FLOW_DIR=$(FLOW_DIR) \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  DESIGN_NAME=$(TOP) \
  NETLIST=$(NETLIST) \
  SDC_FILE=$(FUNC_SDC) \
  RESULTS_DIR=$(FLOW_RESULTS) \
  LOG_DIR=$(FLOW_LOGS) \
  NUM_CORES=$(NUM_CORES)

FLOW_COMMON := $(FLOW_DIR)/flow.mk $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/picture.tcl

.PHONY: views flow flow-floorplan flow-place flow-cts flow-route flow-eco flow-final flow-pictures flow-check

flow: flow-final

# -----------------------------------------------------------------------------
# Stage runner
# -----------------------------------------------------------------------------

# A stage is keyed on the content of its scripts, its inputs and the previous
# stage's database. It runs when no stamp of its present key exists, so make
# restarts from the first stage whose inputs changed, whatever their dates.
# $(1) stage, $(2) script, $(3) inputs, $(4) commands run after the stage
define run_stage
	@mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS)
	@key=$$( { cat $(FLOW_COMMON) $(FLOW_DIR)/$(2).tcl $(3); echo '$(FLOW_ENV)'; } | sha256sum | cut -c1-16); \
	if [ -f $(FLOW_RESULTS)/$(1).done.$$key ]; then \
	  echo "$(1): unchanged ($$key)"; \
	else \
	  rm -f $(FLOW_RESULTS)/$(1).done.*; \
	  echo "$(1): running ($$key)"; \
	  start=$$(date +%s); \
	  $(FLOW_ENV) $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(FLOW_DIR)/$(2).tcl \
	    > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -40 $(FLOW_LOGS)/$(1).log; exit 1; }; \
	  $(4) \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(FLOW_LOGS)/$(1).time; \
	  touch $(FLOW_RESULTS)/$(1).done.$$key; \
	fi
endef

# Pictures come from OpenROAD's own viewer, which reads the DEF.
# $(1) stage
define picture
	$(PICTURE_ENV) PICTURE_DEF=$(FLOW_RESULTS)/$(1).def PICTURE_PNG=$(FLOW_RESULTS)/$(1).png \
	  openroad -no_init -exit $(FLOW_DIR)/picture.tcl > $(FLOW_LOGS)/$(1)_picture.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/$(1)_picture.log; exit 1; };
endef

PICTURE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

# The SRAM models have no layout of their own, so their cells stay empty in
# the merged GDS. LEF paths in the layer setup are absolute, because KLayout
# resolves them from the DEF's folder.
KLAYOUT_LEFS = \
  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACRO_CELLS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define merge_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(abspath $(FLOW_RESULTS))/klayout.lyt \
	  --lef-files $(KLAYOUT_LEFS) \
	  --reference-dir $(abspath $(FLOW_RESULTS)) > $(FLOW_LOGS)/6_final_gds.log 2>&1 \
	  && GDS_ALLOW_EMPTY='fake.*' klayout -zz \
	    -rd design_name=$(TOP) \
	    -rd in_def=$(FLOW_RESULTS)/6_final.def \
	    -rd in_files="$(CELL_GDS)" \
	    -rd seal_file="" \
	    -rd layer_map="" \
	    -rd out_file=$(FLOW_RESULTS)/6_final.gds \
	    -rd tech_file=$(abspath $(FLOW_RESULTS))/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py >> $(FLOW_LOGS)/6_final_gds.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/6_final_gds.log; exit 1; };
endef

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

flow-floorplan: $(NETLIST_STEP)
	$(call run_stage,2_floorplan,floorplan,$(NETLIST) $(FUNC_SDC) $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/scan.tcl $(PIN_DEF) \
	  $(if $(MACRO_PLAN),$(FLOW_DIR)/$(MACRO_PLAN).tcl))

flow-place: flow-floorplan
	$(call run_stage,3_place,place,$(FLOW_RESULTS)/2_floorplan.odb $(FUNC_SDC) $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/spares.tcl,$(call picture,3_place))

flow-cts: flow-place
	$(call run_stage,4_cts,cts,$(FLOW_RESULTS)/3_place.odb $(FUNC_SDC))

flow-route: flow-cts
	$(call run_stage,5_route,route,$(FLOW_RESULTS)/4_cts.odb $(FUNC_SDC))

flow-eco: flow-route
	$(call run_stage,5_eco,eco,$(FLOW_RESULTS)/5_route.odb $(FUNC_SDC))

flow-final: flow-eco
	$(call run_stage,6_final,finish,$(FLOW_RESULTS)/5_eco.odb $(FUNC_SDC),$(call picture,6_final) $(merge_gds))

# -----------------------------------------------------------------------------
# Floorplan and scan check
# -----------------------------------------------------------------------------

# Constraints read into the placed design must match what they name, every
# endpoint must be bounded, macros must be legal and every supply pin tied.
flow-check: flow-place
	@for mode in func shift; do \
	  $(FLOW_ENV) CHECK_SDC=constraints/$(TOP)_$$mode.sdc $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) \
	    $(FLOW_DIR)/check_place.tcl > $(FLOW_LOGS)/3_place_check_$$mode.log 2>&1; \
	  python3 scripts/check_place_log.py $(FLOW_LOGS)/3_place_check_$$mode.log || exit 1; \
	done
	python3 scripts/check_floorplan.py --def $(FLOW_RESULTS)/3_place.def --chains $(FLOW_RESULTS)/3_place.chains \
	  --platform $(PLATFORM_DIR) --flow $(FLOW_DIR) $(if $(MACRO_PLAN),--plan $(MACRO_PLAN))

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# The views have a make file of their own, which is kept out of the stage
# keys, so that a change to the views reruns no stage.
include $(FLOW_DIR)/views.mk
