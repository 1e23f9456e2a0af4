# ==============================================================================
# checks.mk
# Project checks beyond the sign-off command
# ==============================================================================

CHECK_THREADS ?= 4

include tools/checks.mk

CHECK_DIR     := build/checks
CHECK_SYNTH   ?= build/synth/clarinet_srs.v
CHECK_NETLIST ?= build/flow/6_final.v
CHECK_DEF     ?= build/flow/6_final.def
# The flow's own SPEF when it wrote one, else parasitics extracted afresh
CHECK_SPEF    ?= $(wildcard build/flow/6_final.spef)
CHECK_TIMER   := openroad -no_init -exit -threads $(CHECK_THREADS)

.PHONY: checks check-fourstate check-scan check-clock check-gating check-spares check-spares-bad check-vt check-power mutant-proof mutant-trace \
        check-gate-hold check-gate-hold-bad check-window-taps check-window-taps-bad check-delay-writes \
        check-delay-writes-bad check-selftest power-breakdown

checks: check-fourstate check-scan check-clock check-gating check-vt check-power mutant-proof mutant-trace \
        check-gate-hold check-gate-hold-bad check-window-taps check-window-taps-bad check-delay-writes \
        check-delay-writes-bad

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

check-fourstate:
	python3 scripts/check_fourstate.py --simulator '$(CHECK_SIMULATOR)' \
	  --netlist synth=$(CHECK_SYNTH) --optional final=$(CHECK_NETLIST) \
	  --work $(CHECK_DIR)/fourstate

check-scan:
	python3 scripts/check_scan.py --simulator '$(CHECK_SIMULATOR)' \
	  --netlist $(CHECK_NETLIST) --work $(CHECK_DIR)/scan

# ------------------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------------------

# Registers and SRAMs behind the history and report clock gates hold while
# their gate is closed, in every state, and the report's busy reaches nothing
# but the two gates' enables; the second target sees the check fail on three
# bad inputs
check-gate-hold:
	python3 scripts/check_gate_hold.py --work $(CHECK_DIR)/gate_hold

check-gate-hold-bad:
	python3 scripts/check_selftest.py --only gate-hold --work $(CHECK_DIR)/selftest_gate_hold

# Every shift-separation window takes three valid stream cycles before its
# last tap, and the tap registers are seen only when a window is latched; the
# second target sees the check fail on three bad inputs
check-window-taps:
	python3 scripts/check_window_taps.py --work $(CHECK_DIR)/window_taps

check-window-taps-bad:
	python3 scripts/check_selftest.py --only window-taps --work $(CHECK_DIR)/selftest_window_taps

# Words that a delay memory written in every edge would add to the first
# IFFT stage's are never seen (about 2 minutes); the second target sees the
# check fail on three bad inputs (about 5 minutes)
check-delay-writes:
	python3 scripts/check_delay_writes.py --work $(CHECK_DIR)/delay_writes

check-delay-writes-bad:
	python3 scripts/check_selftest.py --only delay-writes --work $(CHECK_DIR)/selftest_delay_writes

# The gate-hold proof with the read guards of the history banks, for the
# kit's SRAM models. It fails until an invariant shows that no read selects
# bank 3, so make checks leaves it out.
.PHONY: check-gate-hold-kit
check-gate-hold-kit:
	python3 scripts/check_gate_hold.py --kit-reads --work $(CHECK_DIR)/gate_hold_kit

# ------------------------------------------------------------------------------
# Layout and netlist
# ------------------------------------------------------------------------------

check-clock:
	@mkdir -p $(CHECK_DIR)/clock
	@CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) \
	  $(CHECK_TIMER) scripts/check_clock.tcl > $(CHECK_DIR)/clock/clock.log 2>&1; \
	  status=$$?; \
	  sed -n '/^Insertion delay/,/^check-clock/p' $(CHECK_DIR)/clock/clock.log | grep -v '^check-clock'; \
	  grep '^check-clock' $(CHECK_DIR)/clock/clock.log \
	    || { tail -20 $(CHECK_DIR)/clock/clock.log; echo "check-clock: FAIL no result (exit $$status)"; exit 1; }; \
	  grep -q '^check-clock: PASS' $(CHECK_DIR)/clock/clock.log && [ $$status -eq 0 ]

check-gating:
	python3 scripts/check_gating.py $(CHECK_NETLIST)

# Every logic cell within SPARE_REACH_LIMIT of a spare group's centre; the
# second target sees the check fail on a copy that keeps group 00 alone
SPARE_REACH_LIMIT ?= 21.2

check-spares:
	python3 scripts/check_spares.py --def $(CHECK_DEF) --max-reach $(SPARE_REACH_LIMIT)

check-spares-bad:
	@mkdir -p $(CHECK_DIR)/spares_bad
	sed -E 's/( |\()spare_(0[1-9]|[1-9][0-9])_/\1unspared_\2_/g' $(CHECK_DEF) > $(CHECK_DIR)/spares_bad/6_final.def
	@if python3 scripts/check_spares.py --def $(CHECK_DIR)/spares_bad/6_final.def --max-reach $(SPARE_REACH_LIMIT) \
	    > $(CHECK_DIR)/spares_bad/check.log; then \
	  cat $(CHECK_DIR)/spares_bad/check.log; echo "check-spares-bad: FAIL the check passed a layout with one spare group"; exit 1; \
	elif grep -q '^check-spares: FAIL 1 groups' $(CHECK_DIR)/spares_bad/check.log; then \
	  cat $(CHECK_DIR)/spares_bad/check.log; echo "check-spares-bad: PASS the check fails on a layout with one spare group"; \
	else cat $(CHECK_DIR)/spares_bad/check.log; echo "check-spares-bad: FAIL the check failed for another reason"; exit 1; fi

check-vt:
	python3 scripts/check_vt.py $(CHECK_NETLIST)

check-power:
	python3 scripts/check_power.py --simulator '$(CHECK_ACTIVITY_SIMULATOR)' \
	  --timer '$(CHECK_TIMER) {script}' --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) \
	  $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --work $(CHECK_DIR)/power

# ------------------------------------------------------------------------------
# Power breakdown
# ------------------------------------------------------------------------------

# Standard-cell power of a routed layout by group, unit, cell class and
# threshold flavor, from the activity that the view build keeps (about 7
# minutes). The defaults are the views of the release. The totals must match
# the hand-off power reports when the netlist's folder holds them. A second
# layout takes BREAKDOWN_COMPARE=<the first run's .json> for a before/after
# table.
BREAKDOWN_ROOT      ?= $(if $(ECO_TREE),$(ECO3_TREE)/)
BREAKDOWN_NETLIST   ?= $(BREAKDOWN_ROOT)$(VIEW_DIR)/$(TOP).v
BREAKDOWN_DEF       ?= $(BREAKDOWN_ROOT)$(FLOW_RESULTS)/6_final.def
BREAKDOWN_SPEF      ?= $(BREAKDOWN_ROOT)$(VIEW_DIR)/$(TOP).spef
BREAKDOWN_VCD_DIR   ?= $(BREAKDOWN_ROOT)$(VIEW_WORK)/power
BREAKDOWN_OUT       ?= $(CHECK_DIR)/power_breakdown/power_breakdown.rpt
BREAKDOWN_ORIGIN    ?= $(shell cat $(dir $(BREAKDOWN_NETLIST))$(TOP)_origin.txt 2>/dev/null)
BREAKDOWN_REFERENCE ?= $(dir $(wildcard $(dir $(BREAKDOWN_NETLIST))$(TOP)_power_full.rpt))
BREAKDOWN_COMPARE   ?=

power-breakdown:
	python3 scripts/power_breakdown.py --timer '$(CHECK_TIMER) {script}' \
	  --netlist $(BREAKDOWN_NETLIST) --def $(BREAKDOWN_DEF) --spef $(BREAKDOWN_SPEF) \
	  --vcds idle=$(BREAKDOWN_VCD_DIR)/idle.vcd quarter=$(BREAKDOWN_VCD_DIR)/quarter.vcd \
	  full=$(BREAKDOWN_VCD_DIR)/full.vcd --work $(dir $(BREAKDOWN_OUT))work \
	  --out $(BREAKDOWN_OUT) --json $(basename $(BREAKDOWN_OUT)).json --origin "$(BREAKDOWN_ORIGIN)" \
	  $(if $(BREAKDOWN_REFERENCE),--reference $(BREAKDOWN_REFERENCE)) \
	  $(if $(BREAKDOWN_COMPARE),--compare $(BREAKDOWN_COMPARE))

# ------------------------------------------------------------------------------
# Checks seen to fail
# ------------------------------------------------------------------------------

check-selftest:
	python3 scripts/check_selftest.py --simulator '$(CHECK_SIMULATOR)' \
	  --timer '$(CHECK_TIMER)' --synth $(CHECK_SYNTH) --netlist $(CHECK_NETLIST) \
	  --def $(CHECK_DEF) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --work $(CHECK_DIR)/selftest
