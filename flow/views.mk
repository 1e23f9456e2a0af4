# =============================================================================
# views.mk
# Hand-off views of the final layout
# =============================================================================

VIEW_DIR     := $(FLOW_RESULTS)/views
VIEW_WORK    := $(FLOW_RESULTS)/views_work
VIEW_CORNERS := SS TT FF
VIEW_MACROS  := $(MACRO_CELLS)

# Name of the run for the headers of the generated files (make views
# VIEW_RUN=signoff6)
VIEW_RUN     ?=

# Run, layout and commit that every generated file names. They are taken
# when the recipe starts, after the final stage.
view_comma  := ,
VIEW_COMMIT ?= $(shell git describe --always --dirty 2>/dev/null || echo unknown)
VIEW_ORIGIN = $(if $(VIEW_RUN),run $(VIEW_RUN)$(view_comma) )layout 6_final.def (sha256 $(shell \
  sha256sum $(FLOW_RESULTS)/6_final.def | cut -c1-16)) in $(FLOW_RESULTS) of commit $(VIEW_COMMIT)

VIEW_ENV = $(FLOW_ENV) VIEW_DIR=$(VIEW_DIR) VIEW_WORK=$(VIEW_WORK) VIEW_SPEF=$(VIEW_DIR)/$(TOP).spef \
  VIEW_ORIGIN="$(VIEW_ORIGIN)"

VIEW_TABLES = python3 scripts/view_tables.py --views $(VIEW_DIR) --work $(VIEW_WORK) \
  --def $(FLOW_RESULTS)/6_final.def $(if $(VIEW_LIMITS),--limits $(VIEW_LIMITS))

.PHONY: views-doc

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# OpenROAD extracts the parasitics and times the constraints, as sign-off
# does, because the router's timer applies the helper's -reference_pin to
# output delays differently (34 ps on m_axis_tvalid at SS). The router
# writes the timing models and the abstract from its own database, one
# session for each corner.
# In a checkout, the views are those of release 1.3, of the 1.2 GHz grade
# and of the compact derivative, each built in its tree on its recovered
# layout; in a tree, or with ECO_TREE empty, those of the layout in
# FLOW_RESULTS. Views name a commit, so a checkout with changes builds none.
# The grade's and the derivative's power breakdowns set release 1.3's beside
# their own, and each breakdown runs last, so that a product over its power
# limits still has every view.
ifneq ($(ECO_TREE),)

.PHONY: views-clean
views-clean:
	@if [ -n "$$(git status --porcelain 2>/dev/null)" ] || ! git rev-parse HEAD > /dev/null 2>&1; then \
	  echo "views: FAIL the checkout has changes or no commit, so the views would name none"; \
	  git status --short 2>/dev/null | head -10; exit 1; \
	fi

views: views-clean eco3 grade compact
	$(MAKE) -C $(ECO3_TREE) ECO_TREE= ECO2_TREE= ECO3_TREE= VIEW_COMMIT="$(VIEW_COMMIT)" VIEW_RUN="$(VIEW_RUN)" views -o flow-final
	$(MAKE) -C $(GRADE_TREE) ECO_TREE= ECO2_TREE= ECO3_TREE= GRADE_TREE= GRADE=1200 VIEW_COMMIT="$(VIEW_COMMIT)" \
	  VIEW_RUN="$(VIEW_RUN)" BREAKDOWN_COMPARE=$(BUILD_REAL)/eco3/$(VIEW_DIR)/$(TOP)_power_breakdown.json \
	  views -o flow-final
	$(COMPACT_MAKE) VIEW_COMMIT="$(VIEW_COMMIT)" VIEW_RUN="$(VIEW_RUN)" \
	  BREAKDOWN_COMPARE=$(BUILD_REAL)/eco3/$(VIEW_DIR)/$(TOP)_power_breakdown.json views -o flow-final

# The tables of release 1.3 and the grade, with the outline, pins, supply
# grid, layers and LEF that they share seen to agree, and the compact
# derivative's own, with its LEF seen to differ
views-doc:
	python3 scripts/view_tables.py --label "release 1.3" --views $(ECO3_TREE)/$(VIEW_DIR) \
	  --work $(ECO3_TREE)/$(VIEW_WORK) --def $(ECO3_TREE)/$(FLOW_RESULTS)/6_final.def \
	  --label2 "1.2 GHz grade" --views2 $(GRADE_TREE)/$(VIEW_DIR) --work2 $(GRADE_TREE)/$(VIEW_WORK) \
	  --def2 $(GRADE_TREE)/$(FLOW_RESULTS)/6_final.def --limits2 signoff/clarinet_srs_1200.limits.toml \
	  --label3 "compact derivative" --views3 $(COMPACT_TREE)/$(VIEW_DIR) --work3 $(COMPACT_TREE)/$(VIEW_WORK) \
	  --def3 $(COMPACT_TREE)/$(FLOW_RESULTS)/6_final.def --limits3 signoff/clarinet_srs_compact.limits.toml \
	  --update doc/integration.rst

else

views: flow-final
	@rm -rf $(VIEW_DIR) $(VIEW_WORK) && mkdir -p $(VIEW_DIR) $(VIEW_WORK) $(FLOW_LOGS)
	@echo "$(VIEW_ORIGIN)" | tee $(VIEW_DIR)/$(TOP)_origin.txt
	@$(VIEW_ENV) openroad -exit -no_init -threads $(NUM_CORES) $(FLOW_DIR)/views_spef.tcl \
	  > $(FLOW_LOGS)/views_spef.log 2>&1 || { tail -20 $(FLOW_LOGS)/views_spef.log; exit 1; }
	@grep -h '^views-spef' $(FLOW_LOGS)/views_spef.log
	@for corner in $(VIEW_CORNERS); do \
	  for step in func:write func:check shift:write shift:check; do \
	    mode=$${step%:*}; log=$(FLOW_LOGS)/views_sdc_$${mode}_$${corner}_$${step#*:}.log; \
	    $(VIEW_ENV) VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_STEP=$${step#*:} \
	      VIEW_LAYOUT=$(FLOW_RESULTS)/6_final.def openroad -exit -no_init -threads $(NUM_CORES) \
	      $(FLOW_DIR)/views_sdc.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  done; \
	  grep -h '^views-sdc' $(FLOW_LOGS)/views_sdc_*_$${corner}_check.log; \
	  log=$(FLOW_LOGS)/views_$$corner.log; \
	  $(VIEW_ENV) VIEW_CORNER=$$corner VIEW_LAYOUT=$(FLOW_RESULTS)/6_final.odb \
	    $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(FLOW_DIR)/views.tcl > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	done
	@cp $(FLOW_RESULTS)/6_final.gds $(VIEW_DIR)/$(TOP).gds
	@cp $(FLOW_RESULTS)/6_final.v $(VIEW_DIR)/$(TOP).v
	@cp $(FLOW_RESULTS)/3_place.chains $(VIEW_DIR)/$(TOP).chains
	@python3 scripts/view_gds.py $(VIEW_DIR)/$(TOP).gds --top $(TOP) --def $(FLOW_RESULTS)/6_final.def \
	  --macros $(VIEW_MACROS) --out $(VIEW_DIR)/$(TOP)_gds.rpt
	python3 scripts/check_power.py --simulator '$(CHECK_ACTIVITY_SIMULATOR)' --timer '$(CHECK_TIMER) {script}' \
	  --netlist $(VIEW_DIR)/$(TOP).v --def $(FLOW_RESULTS)/6_final.def --spef $(VIEW_DIR)/$(TOP).spef \
	  --work $(VIEW_WORK)/power --reports $(VIEW_DIR) --origin "$(VIEW_ORIGIN)" --keep
	@$(VIEW_TABLES) --out $(VIEW_DIR)/$(TOP)_datasheet.rst
	python3 scripts/power_breakdown.py --timer '$(CHECK_TIMER) {script}' --netlist $(VIEW_DIR)/$(TOP).v \
	  --def $(FLOW_RESULTS)/6_final.def --spef $(VIEW_DIR)/$(TOP).spef \
	  --vcds $(foreach load,idle quarter full,$(load)=$(VIEW_WORK)/power/$(load).vcd) \
	  --work $(VIEW_WORK)/breakdown --out $(VIEW_DIR)/$(TOP)_power_breakdown.rpt \
	  --json $(VIEW_DIR)/$(TOP)_power_breakdown.json --origin "$(VIEW_ORIGIN)" --reference $(VIEW_DIR) \
	  $(if $(BREAKDOWN_COMPARE),--compare $(BREAKDOWN_COMPARE)) $(BREAKDOWN_LIMITS)
	@ls -l $(VIEW_DIR)

# The datasheet's generated tables, from views already built. Their origin is
# the one that the view build recorded.
views-doc:
	$(VIEW_TABLES) --update doc/integration.rst

endif
