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

.PHONY: checks check-fourstate check-scan check-clock check-gating check-vt check-power mutant-proof mutant-trace \
        check-selftest

checks: check-fourstate check-scan check-clock check-gating check-vt check-power mutant-proof mutant-trace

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

check-vt:
	python3 scripts/check_vt.py $(CHECK_NETLIST)

check-power:
	python3 scripts/check_power.py --simulator '$(CHECK_ACTIVITY_SIMULATOR)' \
	  --timer '$(CHECK_TIMER) {script}' --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) \
	  $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --work $(CHECK_DIR)/power

# ------------------------------------------------------------------------------
# Checks seen to fail
# ------------------------------------------------------------------------------

check-selftest:
	python3 scripts/check_selftest.py --simulator '$(CHECK_SIMULATOR)' \
	  --timer '$(CHECK_TIMER)' --synth $(CHECK_SYNTH) --netlist $(CHECK_NETLIST) \
	  --def $(CHECK_DEF) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --work $(CHECK_DIR)/selftest
