# ==============================================================================
# Makefile
# Build and check targets of clarinet_srs
# ==============================================================================

TOP       := clarinet_srs

# The compact derivative's tree (COMPACT=1) names its own file list and
# macros ahead of the defaults below.
ifneq ($(COMPACT),)
include flow/compact.mk
endif

RTL_FILES   ?= $(sort $(wildcard rtl/*.sv))
MACRO_CELLS ?= fakeram_256x128 fakeram7_256x32 fakeregfile_32x46
export MACRO_CELLS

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
.PHONY: all synth equiv equiv-place early early-place bench function ci signoff signoff-release1_0

all: synth equiv

# The patched trees of releases 1.1 to 1.3 (below); empty inside a tree
ECO_TREE  ?= build/eco1
ECO2_TREE ?= build/eco2
ECO3_TREE ?= build/eco3

include tools/tools.mk
include tools/compact.mk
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

SYNTH_KEY := $(call content_key,Makefile tools/tools.mk tools/synth.tcl $(FUNC_SDC) $(RTL_FILES),$(TOOL_VERSIONS) $(MACRO_CELLS))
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
# the bench target always runs. It checks release 1.2's bench, in its tree.
bench: eco2-tree
	cd $(ECO2_TREE) && signoff run $(ECO2_CONFIG) -j $(SIGNOFF_CORES) --only design,bench --out build/signoff_bench
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_CORES) --only lock --out build/signoff_lock_eco2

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

# The function group with coverage, of release 1.2 in its tree; the mutants
# run in make signoff
function: eco2-tree
	cd $(ECO2_TREE) && signoff run $(ECO2_CONFIG) -j 8 --only design,bench,coverage --out build/signoff_function

ci:
	bash scripts/ci.sh

# Release 1.0 alone: every level from a clean checkout to GDS, then its
# whole sign-off run and the project's own checks.
signoff-release1_0: flow-final
	signoff run $(CONFIG) -j 8 --record --out build/signoff/$(TOP)
	$(MAKE) -k checks

# ------------------------------------------------------------------------------
# Release 1.1: the history clear as an ECO on release 1.0
# ------------------------------------------------------------------------------

# Release 1.0's RTL, flow and scripts stay as they are and rebuild its
# database in build/flow, which must be release 1.0's own. The change is a
# pair of patches, applied to a copy of the checkout in build/eco1, where
# the ECO stages, sign-off and the own checks run as in any checkout, with
# build/release1_0 standing for the release 1.0 layout.
ECO_PATCHES     := eco/eco1_rtl.patch eco/eco1_tests.patch eco/eco1_checks.patch
ECO_CONFIG      := signoff/clarinet_srs_eco1.toml
ECO_NAME        := clarinet_srs_eco1
RELEASE1_0_DEF  := 5fd8ae98710f8df52ffc564da11cc52872da02290e7a989930de4db9e8bcf113
ECO_SOURCES     := $(shell find . -path ./build -prune -o -path ./.git -prune -o -type f -print 2>/dev/null | sort)
ECO_TREE_KEY    := $(call content_key,$(ECO_SOURCES),)
ECO_TREE_STAMP  := build/eco1_tree.done.$(ECO_TREE_KEY)

.PHONY: release1_0-check eco1-tree eco1 eco1-placed eco1-checks

release1_0-check: flow-final
	@sha=$$(sha256sum $(FLOW_RESULTS)/6_final.def | cut -d' ' -f1); \
	if [ "$$sha" = "$(RELEASE1_0_DEF)" ]; then \
	  echo "release1_0-check: PASS 6_final.def is release 1.0's (sha256 $$sha)"; \
	else \
	  echo "release1_0-check: FAIL 6_final.def has sha256 $$sha, release 1.0 has $(RELEASE1_0_DEF)"; exit 1; \
	fi

eco1-tree: $(ECO_TREE_STAMP)

# The bench cases are generated again by the patched generator.
$(ECO_TREE_STAMP):
	rm -rf $(ECO_TREE).new && mkdir -p $(ECO_TREE).new $(ECO_TREE)/build
	tar --exclude=./build --exclude=./.git -cf - . | tar -C $(ECO_TREE).new -xf -
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_TREE).new -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	cd $(ECO_TREE).new && python3 model/gen_cases.py > /dev/null
	rsync -rlc --delete --exclude /build $(ECO_TREE).new/ $(ECO_TREE)/
	rm -rf $(ECO_TREE).new
	ln -sfn $(BUILD_REAL)/flow $(ECO_TREE)/build/release1_0
	ln -sfn $(BUILD_REAL)/synth $(ECO_TREE)/build/release1_0_synth
	rm -f build/eco1_tree.done.* && touch $@

# The ECO stages in the tree, from release 1.0's final database to GDS, or
# to placement with the early sign-off of the placed layout
eco1: release1_0-check eco1-tree
	$(MAKE) -C $(ECO_TREE) ECO_TREE= eco1-final eco1-picture

eco1-placed: release1_0-check eco1-tree
	$(MAKE) -C $(ECO_TREE) ECO_TREE= eco1-place
	cd $(ECO_TREE) && signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --early build/flow/eco1_2_place.def \
	  --out build/signoff_early_place

# Release 1.1 alone: release 1.0's database, the ECO, the whole sign-off run
# on its layout and the project's own checks. The run's record goes back to
# runs/signoff.csv beside release 1.0's.
.PHONY: signoff-release1_1
signoff-release1_1: eco1
	cd $(ECO_TREE) && signoff run $(ECO_CONFIG) -j 8 --record --out build/signoff/$(ECO_NAME)
	grep -h '^$(ECO_NAME),' $(ECO_TREE)/runs/signoff.csv > build/eco1_record.csv
	{ grep -v '^$(ECO_NAME),' runs/signoff.csv; cat build/eco1_record.csv; } > build/signoff.csv.new
	mv build/signoff.csv.new runs/signoff.csv
	$(MAKE) eco1-checks

eco1-checks: eco1
	$(MAKE) -C $(ECO_TREE) ECO_TREE= -k checks

# Sign-off's DRC draws its windows towards the densest. Of the windows that
# the ECO touched, this one, in the channel beside history SRAM 2's pins, was
# drawn by none of seeds 1 to 200, and seed 235 draws it (run record eco1_drc);
# the flow's deck runs on it in both releases.
ECO_DRC_WINDOWS := 21,5

# Sign-off DRC of release 1.1 with the seeds that cover the windows that the
# ECO touched (run record eco1_drc; seed 235 draws window 21,5), and the check
# that they are covered. make eco1-drc-seeds ECO1_DRC_RUN="235" runs one seed.
ECO1_DRC_SEEDS := 1 6 10 13 20 21 22 23 28 31 32 34 35 39 41 42 46 51 58 63 68 72 84 104 107 235
ECO1_DRC_RUN   ?= $(ECO1_DRC_SEEDS)

.PHONY: eco1-drc eco1-drc-seeds eco1-drc-windows
eco1-drc: eco1-drc-seeds
	$(MAKE) eco1-drc-windows

eco1-drc-seeds: eco1
	for seed in $(ECO1_DRC_RUN); do \
	  (cd $(ECO_TREE) && signoff run $(ECO_CONFIG) -j 3 --only drc --seed $$seed --out build/signoff_drc_$$seed) || exit 1; \
	done

eco1-drc-windows:
	python3 scripts/eco_windows.py --start $(FLOW_RESULTS)/6_final.def --final $(ECO_TREE)/$(FLOW_RESULTS)/6_final.def \
	  --runs $(foreach seed,$(ECO1_DRC_SEEDS),$(ECO_TREE)/build/signoff_drc_$(seed)) $(ECO_TREE)/build/signoff/$(ECO_NAME)

# Which windows sign-off's DRC draws for further seeds, in search of one that
# draws window 21,5; the runs are stopped once their windows are written.
ECO1_DRAW_SEEDS ?= 201-240

.PHONY: eco1-window-draws
eco1-window-draws: eco1
	python3 scripts/eco_windows.py --start $(FLOW_RESULTS)/6_final.def --final $(ECO_TREE)/$(FLOW_RESULTS)/6_final.def \
	  --runs $(ECO_TREE)/build/signoff/$(ECO_NAME) --selftest build/eco_windows_selftest
	python3 scripts/drc_window_draws.py --tree $(ECO_TREE) --config $(ECO_CONFIG) \
	  --def $(ECO_TREE)/$(FLOW_RESULTS)/6_final.def --window $(ECO_DRC_WINDOWS) \
	  --seeds $(ECO1_DRAW_SEEDS) --work build/eco1_window_draws

.PHONY: eco1-window-drc
eco1-window-drc: eco1
	python3 scripts/eco_window_drc.py --def $(FLOW_RESULTS)/6_final.def \
	  --start-gds $(FLOW_RESULTS)/6_final.gds --final-gds $(ECO_TREE)/build/flow/6_final.gds \
	  $(foreach window,$(ECO_DRC_WINDOWS),--window $(window)) --work build/eco1_window_drc --jobs 4

# ------------------------------------------------------------------------------
# ECO stages, run inside the tree
# ------------------------------------------------------------------------------

export ECO_BASE_DB := build/release1_0/6_final.odb

.PHONY: eco1-netlist eco1-place eco1-route eco1-final eco1-equiv

eco1-netlist:
	$(call run_stage,eco1_1_netlist,eco1_netlist,$(ECO_BASE_DB))

# Layout starts only once the patched netlist is proved equal to the RTL.
eco1-equiv: synth eco1-netlist
	@key=$$(cat $(FLOW_RESULTS)/eco1_1_netlist.v $(RTL_FILES) Makefile tools/tools.mk | sha256sum | cut -c1-16); \
	if [ -f $(FLOW_RESULTS)/eco1_equiv.done.$$key ]; then \
	  echo "eco1-equiv: unchanged ($$key)"; \
	else \
	  $(MAKE) --no-print-directory eco1-equiv-run || exit 1; \
	  rm -f $(FLOW_RESULTS)/eco1_equiv.done.*; touch $(FLOW_RESULTS)/eco1_equiv.done.$$key; \
	fi

.PHONY: eco1-equiv-run
eco1-equiv-run:
	$(run_eco1_equivalence)

eco1-place: eco1-equiv
	$(call run_stage,eco1_2_place,eco1_place,$(FLOW_RESULTS)/eco1_1_netlist.odb $(FUNC_SDC) $(FLOW_DIR)/spares.tcl)

eco1-route: eco1-place
	$(call run_stage,eco1_3_route,eco1_route,$(FLOW_RESULTS)/eco1_2_place.odb $(FUNC_SDC))

eco1-final: eco1-route
	$(call run_stage,6_final,finish,$(FLOW_RESULTS)/5_eco.odb $(FUNC_SDC),$(call picture,6_final) $(merge_gds))

# The macros with the clear's cells and the spare groups alone
.PHONY: eco1-picture
eco1-picture: eco1-final
	$(PICTURE_ENV) PICTURE_DEF=$(FLOW_RESULTS)/6_final.def PICTURE_PNG=$(FLOW_RESULTS)/eco1_cells.png \
	  openroad -no_init -exit $(FLOW_DIR)/eco1_picture.tcl > $(FLOW_LOGS)/eco1_picture.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/eco1_picture.log; exit 1; }

# ------------------------------------------------------------------------------
# Release 1.2: the configuration-active bit as a metal-only ECO on release 1.1
# ------------------------------------------------------------------------------

# Release 1.1's tree rebuilds its database in build/eco1, which must be
# release 1.1's own. The change is a further pair of patches, applied after
# release 1.1's to a second copy of the checkout in build/eco2, where
# build/release1_1 stands for the release 1.1 layout.
ECO2_PATCHES     := $(ECO_PATCHES) eco/eco2_rtl.patch eco/eco2_tests.patch eco/eco2_checks.patch
ECO2_CONFIG      := signoff/clarinet_srs_eco2.toml
ECO2_NAME        := clarinet_srs_eco2
RELEASE1_1_DEF   := f028a4b4040314ba3a920465062b7d8cf4df371a137afbf3bf768e9f0ba42826
ECO2_TREE_STAMP  := build/eco2_tree.done.$(ECO_TREE_KEY)

.PHONY: release1_1-check eco2-tree eco2 eco2-checks eco2-lock

release1_1-check: release1_0-check eco1
	@sha=$$(sha256sum $(ECO_TREE)/$(FLOW_RESULTS)/6_final.def | cut -d' ' -f1); \
	if [ "$$sha" = "$(RELEASE1_1_DEF)" ]; then \
	  echo "release1_1-check: PASS 6_final.def is release 1.1's (sha256 $$sha)"; \
	else \
	  echo "release1_1-check: FAIL 6_final.def has sha256 $$sha, release 1.1 has $(RELEASE1_1_DEF)"; exit 1; \
	fi

eco2-tree: $(ECO2_TREE_STAMP)

$(ECO2_TREE_STAMP):
	rm -rf $(ECO2_TREE).new && mkdir -p $(ECO2_TREE).new $(ECO2_TREE)/build
	tar --exclude=./build --exclude=./.git -cf - . | tar -C $(ECO2_TREE).new -xf -
	for patch in $(ECO2_PATCHES); do \
	  patch -d $(ECO2_TREE).new -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	cd $(ECO2_TREE).new && python3 model/gen_cases.py > /dev/null
	rsync -rlc --delete --exclude /build $(ECO2_TREE).new/ $(ECO2_TREE)/
	rm -rf $(ECO2_TREE).new
	ln -sfn $(BUILD_REAL)/eco1/build/flow $(ECO2_TREE)/build/release1_1
	rm -f build/eco2_tree.done.* && touch $@

# The metal-only ECO in the tree, from release 1.1's final database to GDS
eco2: release1_1-check eco2-tree
	$(MAKE) -C $(ECO2_TREE) ECO_TREE= ECO2_TREE= eco2-final eco2-picture

# Release 1.2 alone: releases 1.0 and 1.1 rebuilt and checked, the ECO, the
# whole sign-off run in the tree, the lock check of its configuration at the
# root, where the locked files are found, and the own checks. The run's
# record goes back to runs/signoff.csv.
.PHONY: signoff-release1_2
signoff-release1_2: eco2
	cd $(ECO2_TREE) && signoff run $(ECO2_CONFIG) -j 8 --record --out build/signoff/$(ECO2_NAME)
	grep -h '^$(ECO2_NAME),' $(ECO2_TREE)/runs/signoff.csv > build/eco2_record.csv
	{ grep -v '^$(ECO2_NAME),' runs/signoff.csv; cat build/eco2_record.csv; } > build/signoff.csv.new
	mv build/signoff.csv.new runs/signoff.csv
	$(MAKE) eco2-lock
	$(MAKE) eco2-checks

eco2-lock:
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_CORES) --only lock --out build/signoff_lock_eco2

eco2-checks: eco2
	$(MAKE) -C $(ECO2_TREE) ECO_TREE= ECO2_TREE= -k checks

# Sign-off's DRC draws 77 of the 384 windows a run. These seeds, with the
# whole run's own draw, cover the 13 windows that the change touched (run
# record eco2), and the window check fails while one is left out.
ECO2_DRC_SEEDS := 39 84

.PHONY: eco2-drc
eco2-drc: eco2
	for seed in $(ECO2_DRC_SEEDS); do \
	  (cd $(ECO2_TREE) && signoff run $(ECO2_CONFIG) -j 3 --only drc --seed $$seed --out build/signoff_drc_$$seed) || exit 1; \
	done
	python3 scripts/eco_windows.py --start $(ECO_TREE)/$(FLOW_RESULTS)/6_final.def \
	  --final $(ECO2_TREE)/$(FLOW_RESULTS)/6_final.def \
	  --runs $(foreach seed,$(ECO2_DRC_SEEDS),$(ECO2_TREE)/build/signoff_drc_$(seed)) $(ECO2_TREE)/build/signoff/$(ECO2_NAME)

# ------------------------------------------------------------------------------
# Release 1.2 stages, run inside the tree
# ------------------------------------------------------------------------------

export ECO2_BASE_DB := build/release1_1/6_final.odb

.PHONY: eco2-netlist eco2-equiv eco2-equiv-run eco2-route eco2-final eco2-picture

eco2-netlist:
	$(call run_stage,eco2_1_netlist,eco2_netlist,$(ECO2_BASE_DB))

# Routing starts only once the rewired netlist is proved equal to the RTL.
eco2-equiv: synth eco2-netlist
	@key=$$(cat $(FLOW_RESULTS)/eco2_1_netlist.v $(RTL_FILES) Makefile tools/tools.mk | sha256sum | cut -c1-16); \
	if [ -f $(FLOW_RESULTS)/eco2_equiv.done.$$key ]; then \
	  echo "eco2-equiv: unchanged ($$key)"; \
	else \
	  $(MAKE) --no-print-directory eco2-equiv-run || exit 1; \
	  rm -f $(FLOW_RESULTS)/eco2_equiv.done.*; touch $(FLOW_RESULTS)/eco2_equiv.done.$$key; \
	fi

eco2-equiv-run:
	$(run_eco2_equivalence)

eco2-route: eco2-equiv
	$(call run_stage,eco2_2_route,eco2_route,$(FLOW_RESULTS)/eco2_1_netlist.odb $(FUNC_SDC))

eco2-final: eco2-route
	$(call run_stage,6_final,finish,$(FLOW_RESULTS)/5_eco.odb $(FUNC_SDC),$(call picture,6_final) $(merge_gds))

# The used spare cells and their new wires alone
eco2-picture: eco2-final
	$(PICTURE_ENV) PICTURE_DEF=$(FLOW_RESULTS)/6_final.def PICTURE_PNG=$(FLOW_RESULTS)/eco2_cells.png \
	  openroad -no_init -exit $(FLOW_DIR)/eco2_picture.tcl > $(FLOW_LOGS)/eco2_picture.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/eco2_picture.log; exit 1; }

# ------------------------------------------------------------------------------
# Release 1.3: power recovery on release 1.2's routed database
# ------------------------------------------------------------------------------

# The function is release 1.2's, so the tree carries the same patches and
# takes release 1.2's synthesis. The recovery swaps threshold flavours and
# downsizes cells in place, in a third copy of the checkout, where
# build/release1_2 stands for release 1.2's layout.
ECO3_PATCHES     := $(ECO2_PATCHES)
ECO3_CONFIG      := signoff/clarinet_srs_eco3.toml
ECO3_NAME        := clarinet_srs_eco3
RELEASE1_2_DEF   := ae7103df46d2782cf6307b4f00f3a7cff3ebf585d461dea001b286595260c280
ECO3_TREE_STAMP  := build/eco3_tree.done.$(ECO_TREE_KEY)
LOCK_CONFIGS      = $(CONFIG) $(ECO_CONFIG) $(ECO2_CONFIG) $(ECO3_CONFIG) $(GRADE_CONFIG) $(COMPACT_CONFIG)

.PHONY: release1_2-check eco3-tree eco3 eco3-checks eco3-lock

release1_2-check: release1_1-check eco2
	@sha=$$(sha256sum $(ECO2_TREE)/$(FLOW_RESULTS)/6_final.def | cut -d' ' -f1); \
	if [ "$$sha" = "$(RELEASE1_2_DEF)" ]; then \
	  echo "release1_2-check: PASS 6_final.def is release 1.2's (sha256 $$sha)"; \
	else \
	  echo "release1_2-check: FAIL 6_final.def has sha256 $$sha, release 1.2 has $(RELEASE1_2_DEF)"; exit 1; \
	fi

eco3-tree: $(ECO3_TREE_STAMP)

$(ECO3_TREE_STAMP):
	rm -rf $(ECO3_TREE).new && mkdir -p $(ECO3_TREE).new $(ECO3_TREE)/build
	tar --exclude=./build --exclude=./.git -cf - . | tar -C $(ECO3_TREE).new -xf -
	for patch in $(ECO3_PATCHES); do \
	  patch -d $(ECO3_TREE).new -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	cd $(ECO3_TREE).new && python3 model/gen_cases.py > /dev/null
	rsync -rlc --delete --exclude /build $(ECO3_TREE).new/ $(ECO3_TREE)/
	rm -rf $(ECO3_TREE).new
	ln -sfn $(BUILD_REAL)/eco2/build/flow $(ECO3_TREE)/build/release1_2
	ln -sfn $(BUILD_REAL)/eco2/build/synth $(ECO3_TREE)/build/synth
	rm -f build/eco3_tree.done.* && touch $@

# The recovery in the tree, from release 1.2's final database to GDS
eco3: release1_2-check eco3-tree
	$(MAKE) -C $(ECO3_TREE) ECO_TREE= ECO2_TREE= ECO3_TREE= eco3-final eco3-picture

# The three products from a clean checkout: releases 1.0 to 1.2 rebuilt and
# checked, release 1.3's recovery, the 1.2 GHz grade and the compact
# derivative, the whole sign-off run of each in its tree with the records
# copied back, the lock check of every configuration at the root, where the
# locked files are found, and the own checks of all three.
signoff: release2_0-check compact
	cd $(ECO3_TREE) && signoff run $(ECO3_CONFIG) -j 8 --record --out build/signoff/$(ECO3_NAME)
	grep -h '^$(ECO3_NAME),' $(ECO3_TREE)/runs/signoff.csv > build/eco3_record.csv
	cd $(GRADE_TREE) && signoff run $(GRADE_CONFIG) -j 8 --record --out build/signoff/$(GRADE_NAME)
	grep -h '^$(GRADE_NAME),' $(GRADE_TREE)/runs/signoff.csv > build/grade_record.csv
	cd $(COMPACT_TREE) && signoff run $(COMPACT_CONFIG) -j 8 --record --out build/signoff/$(COMPACT_NAME)
	grep -h '^$(COMPACT_NAME),' $(COMPACT_TREE)/runs/signoff.csv > build/compact_record.csv
	{ grep -v -e '^$(ECO3_NAME),' -e '^$(GRADE_NAME),' -e '^$(COMPACT_NAME),' runs/signoff.csv; \
	  cat build/eco3_record.csv build/grade_record.csv build/compact_record.csv; } > build/signoff.csv.new
	mv build/signoff.csv.new build/signoff.csv
	$(MAKE) eco3-lock
	$(MAKE) eco3-checks
	$(MAKE) grade-checks
	$(MAKE) compact-checks

# The record is left in build/signoff.csv, so that the views that follow are
# built from an unchanged checkout. make record copies it into runs/.
.PHONY: record
record:
	@test -f build/signoff.csv || { echo "record: no run recorded in build/signoff.csv"; exit 1; }
	cp build/signoff.csv runs/signoff.csv

eco3-lock:
	for config in $(LOCK_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  signoff run $$config -j $(SIGNOFF_CORES) --only lock --out build/signoff_lock_$$name || exit 1; \
	done

eco3-checks: eco3
	$(MAKE) -C $(ECO3_TREE) ECO_TREE= ECO2_TREE= ECO3_TREE= -k checks eco3-equiv-bad

# A flavour swap changes the threshold implants in nearly every window, which
# sign-off's sampled DRC cannot all show. Seeded sign-off DRC runs, as for
# release 1.2, and the flow's deck over the whole die of both releases,
# compared rule by rule (140 tile runs: about 65 minutes at 8 jobs, over
# two hours at 4). make -j 2 eco3-drc runs the two side by side.
ECO3_DRC_SEEDS := 39 84
DRC_COMPARE_JOBS ?= 4

.PHONY: eco3-drc eco3-drc-seeds eco3-drc-compare
eco3-drc: eco3-drc-seeds eco3-drc-compare

eco3-drc-seeds: eco3
	for seed in $(ECO3_DRC_SEEDS); do \
	  (cd $(ECO3_TREE) && signoff run $(ECO3_CONFIG) -j 3 --only drc --seed $$seed --out build/signoff_drc_$$seed) || exit 1; \
	done

# The comparison seen to fail: release 1.2 against a copy with three shapes
# that break the deck (over two hours at 4 jobs)
.PHONY: eco3-drc-compare-bad
eco3-drc-compare-bad: eco3
	mkdir -p build/drc_compare_bad
	$(PYTHON_EXE) scripts/drc_inject.py $(ECO2_TREE)/$(FLOW_RESULTS)/6_final.gds build/drc_compare_bad/6_final_injected.gds
	if python3 scripts/drc_compare.py --start $(ECO2_TREE)/$(FLOW_RESULTS)/6_final.gds \
	  --final build/drc_compare_bad/6_final_injected.gds --top $(TOP) --work build/drc_compare_bad/run \
	  --jobs $(DRC_COMPARE_JOBS); then echo "drc-compare-bad: FAIL the comparison passed a GDS with injected shapes"; exit 1; \
	else echo "drc-compare-bad: PASS the comparison fails on a GDS with injected shapes"; fi

eco3-drc-compare: eco3
	python3 scripts/drc_compare.py --start $(ECO2_TREE)/$(FLOW_RESULTS)/6_final.gds \
	  --final $(ECO3_TREE)/$(FLOW_RESULTS)/6_final.gds --top $(TOP) --work build/drc_compare_eco3 \
	  --jobs $(DRC_COMPARE_JOBS)

# Nets at the new M4 markers of release 1.3. The trace reads the outputs of
# eco3-drc-compare as they stand and does not run it again, so it has no
# prerequisite (about one minute).
DRC_TRACE_LAYOUTS := \
  --start-def $(ECO2_TREE)/$(FLOW_RESULTS)/6_final.def \
  --final-def $(ECO3_TREE)/$(FLOW_RESULTS)/6_final.def \
  --rerouted  $(ECO3_TREE)/$(FLOW_RESULTS)/eco3_changed_nets.txt

.PHONY: eco3-drc-trace eco3-drc-trace-bad
eco3-drc-trace:
	python3 scripts/drc_trace.py --compare build/drc_compare_eco3 $(DRC_TRACE_LAYOUTS) \
	  --start-gds $(ECO2_TREE)/$(FLOW_RESULTS)/6_final.gds --final-gds $(ECO3_TREE)/$(FLOW_RESULTS)/6_final.gds \
	  --top $(TOP) --out build/drc_trace

# The trace seen to fail twice: one listed M4.S.5 marker moved to the die's
# corner, where no wire lies, in the list and in the tile reports that hold
# it, and release 1.2's GDS given as the final one's
eco3-drc-trace-bad:
	rm -rf build/drc_trace/bad build/drc_trace/bad_gds
	mkdir -p build/drc_trace/bad/compare
	sed 's/^ *14\.501 *90\.072$$/       1.201      1.500/' build/drc_compare_eco3/drc_compare.rpt \
	  > build/drc_trace/bad/compare/drc_compare.rpt
	for report in build/drc_compare_eco3/*.lyrdb; do \
	  if grep -q '(14.5,90.072;14.501,90.072)' $$report; then \
	    sed 's/(14.5,90.072;14.501,90.072)/(1.2,1.5;1.202,1.5)/' $$report > build/drc_trace/bad/compare/$$(basename $$report); \
	  else ln -s $(BUILD_REAL)/drc_compare_eco3/$$(basename $$report) build/drc_trace/bad/compare/; fi; \
	done
	grep -q '^ *1\.201 *1\.500$$' build/drc_trace/bad/compare/drc_compare.rpt
	if python3 scripts/drc_trace.py --compare build/drc_trace/bad/compare $(DRC_TRACE_LAYOUTS) \
	  --out build/drc_trace/bad; then echo "drc-trace-bad: FAIL the trace passed a marker where no wire lies"; exit 1; \
	elif grep -q "^drc-trace: FAIL no wire or via of the final release touches place 1 " build/drc_trace/bad/drc_trace.rpt; then \
	  echo "drc-trace-bad: PASS the trace fails on a marker where no wire lies"; \
	else echo "drc-trace-bad: FAIL the trace failed for another reason"; exit 1; fi
	if python3 scripts/drc_trace.py --compare build/drc_compare_eco3 $(DRC_TRACE_LAYOUTS) \
	  --final-gds $(ECO2_TREE)/$(FLOW_RESULTS)/6_final.gds --top $(TOP) --out build/drc_trace/bad_gds; then \
	  echo "drc-trace-bad: FAIL the trace passed release 1.2's GDS as release 1.3's"; exit 1; \
	elif grep -q "^drc-trace: FAIL the final GDS differs from the DEF on M4 " build/drc_trace/bad_gds/drc_trace.rpt; then \
	  echo "drc-trace-bad: PASS the trace fails on release 1.2's GDS given as release 1.3's"; \
	else echo "drc-trace-bad: FAIL the trace failed for another reason"; exit 1; fi

# Standard-cell power of releases 1.2 and 1.3 by one method, from each
# release's views
.PHONY: power-compare
power-compare: eco3
	$(MAKE) -C $(ECO2_TREE) ECO_TREE= ECO2_TREE= ECO3_TREE= VIEW_COMMIT="$(VIEW_COMMIT)" views -o flow-final
	$(MAKE) -C $(ECO3_TREE) ECO_TREE= ECO2_TREE= ECO3_TREE= VIEW_COMMIT="$(VIEW_COMMIT)" views -o flow-final \
	  BREAKDOWN_COMPARE=$(BUILD_REAL)/eco2/$(VIEW_DIR)/$(TOP)_power_breakdown.json

# ------------------------------------------------------------------------------
# Release 1.3 stages, run inside the tree
# ------------------------------------------------------------------------------

export ECO3_BASE_DB ?= build/release1_2/6_final.odb

.PHONY: eco3-recover eco3-route eco3-equiv eco3-equiv-run eco3-equiv-bad eco3-final eco3-picture

# The scan chains are release 1.2's, and the views take their file.
eco3-recover:
	$(call run_stage,eco3_1_recover,eco3_recover,$(ECO3_BASE_DB) $(basename $(ECO3_BASE_DB)).spef $(FLOW_DIR)/eco3_timing.tcl $(FUNC_SDC))
	cp $(dir $(ECO3_BASE_DB))3_place.chains $(FLOW_RESULTS)/3_place.chains

eco3-route: eco3-recover
	$(call run_stage,eco3_2_route,eco3_route,$(FLOW_RESULTS)/eco3_1_recover.odb $(FLOW_DIR)/eco3_timing.tcl $(FUNC_SDC))

# The routed netlist against release 1.2's, register by register
eco3-equiv: eco3-route
	@key=$$(cat $(FLOW_RESULTS)/eco3_2_route.v $(basename $(ECO3_BASE_DB)).v Makefile tools/tools.mk | sha256sum | cut -c1-16); \
	if [ -f $(FLOW_RESULTS)/eco3_equiv.done.$$key ]; then \
	  echo "eco3-equiv: unchanged ($$key)"; \
	else \
	  $(MAKE) --no-print-directory eco3-equiv-run || exit 1; \
	  rm -f $(FLOW_RESULTS)/eco3_equiv.done.*; touch $(FLOW_RESULTS)/eco3_equiv.done.$$key; \
	fi

eco3-equiv-run:
	$(call run_eco3_equivalence,$(FLOW_RESULTS)/eco3_2_route.v,$(ECO3_EQUIV_DIR))

eco3-equiv-bad: eco3-route
	$(run_eco3_equivalence_bad)

.PHONY: eco3-equiv-run-bad
eco3-equiv-run-bad:
	$(call run_eco3_equivalence,$(FLOW_RESULTS)/eco3_2_route_bad.v,$(ECO3_EQUIV_DIR)_bad)

eco3-final: eco3-equiv
	$(call run_stage,6_final,finish,$(FLOW_RESULTS)/5_eco.odb $(FUNC_SDC),$(call picture,6_final) $(merge_gds))

# The downsized cells alone
eco3-picture: eco3-final
	$(PICTURE_ENV) PICTURE_DEF=$(FLOW_RESULTS)/6_final.def PICTURE_PNG=$(FLOW_RESULTS)/eco3_cells.png \
	  PICTURE_CELLS=$(FLOW_RESULTS)/eco3_resizes.txt \
	  openroad -no_init -exit $(FLOW_DIR)/eco3_picture.tcl > $(FLOW_LOGS)/eco3_picture.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/eco3_picture.log; exit 1; }

# ------------------------------------------------------------------------------
# Release 2.0: the 1.2 GHz grade, a new layout in release 1.3's place
# ------------------------------------------------------------------------------

# Release 1.2's function at 833 ps, laid out anew from synthesis in a fourth
# copy of the checkout, with release 1.2's patches and the grade's clock.
# build/release1_3 stands for release 1.3's layout, whose pins the grade
# takes. The grade's flow settings are in flow/grade1200.mk.
GRADE_TREE       ?= build/grade1200
GRADE_PATCHES    := $(ECO2_PATCHES) eco/grade1200.patch
GRADE_CONFIG     := signoff/clarinet_srs_1200.toml
GRADE_NAME       := clarinet_srs_1200
RELEASE1_3_DEF   := b8c35513f148cb2990e97fed185a61f267e57181d4d69dcc262553082730fbe7
RELEASE2_0_DEF   := d76115ab99b8b5d8e31493c624e4c8a28669713101edb5abb40d4c2d785035da
GRADE_TREE_STAMP := build/grade1200_tree.done.$(ECO_TREE_KEY)

.PHONY: release1_3-check release2_0-check grade-tree grade grade-checks grade-lock signoff-grade

release1_3-check: release1_2-check eco3
	@sha=$$(sha256sum $(ECO3_TREE)/$(FLOW_RESULTS)/6_final.def | cut -d' ' -f1); \
	if [ "$$sha" = "$(RELEASE1_3_DEF)" ]; then \
	  echo "release1_3-check: PASS 6_final.def is release 1.3's (sha256 $$sha)"; \
	else \
	  echo "release1_3-check: FAIL 6_final.def has sha256 $$sha, release 1.3 has $(RELEASE1_3_DEF)"; exit 1; \
	fi

# The grade as release 2.0 recorded it
release2_0-check: grade
	@sha=$$(sha256sum $(GRADE_TREE)/$(FLOW_RESULTS)/6_final.def | cut -d' ' -f1); \
	if [ "$$sha" = "$(RELEASE2_0_DEF)" ]; then \
	  echo "release2_0-check: PASS 6_final.def is the grade's of release 2.0 (sha256 $$sha)"; \
	else \
	  echo "release2_0-check: FAIL 6_final.def has sha256 $$sha, release 2.0's grade has $(RELEASE2_0_DEF)"; exit 1; \
	fi

grade-tree: $(GRADE_TREE_STAMP)

$(GRADE_TREE_STAMP):
	rm -rf $(GRADE_TREE).new && mkdir -p $(GRADE_TREE).new $(GRADE_TREE)/build
	tar --exclude=./build --exclude=./.git -cf - . | tar -C $(GRADE_TREE).new -xf -
	for patch in $(GRADE_PATCHES); do \
	  patch -d $(GRADE_TREE).new -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	cd $(GRADE_TREE).new && python3 model/gen_cases.py > /dev/null
	rsync -rlc --delete --exclude /build $(GRADE_TREE).new/ $(GRADE_TREE)/
	rm -rf $(GRADE_TREE).new
	ln -sfn $(BUILD_REAL)/eco3/build/flow $(GRADE_TREE)/build/release1_3
	rm -f build/grade1200_tree.done.* && touch $@

# Synthesis at 833 ps, the layout to GDS, then release 1.3's threshold
# recovery on it, all in the tree
grade: release1_3-check grade-tree
	$(MAKE) -C $(GRADE_TREE) ECO_TREE= ECO2_TREE= ECO3_TREE= GRADE_TREE= GRADE=1200 grade-final

# The grade alone: its whole sign-off run in the tree, with the record left
# in build/signoff_grade.csv, the lock check at the root and the own checks
signoff-grade: grade
	cd $(GRADE_TREE) && signoff run $(GRADE_CONFIG) -j 8 --record --out build/signoff/$(GRADE_NAME)
	grep -h '^$(GRADE_NAME),' $(GRADE_TREE)/runs/signoff.csv > build/grade_record.csv
	$(MAKE) grade-lock
	$(MAKE) grade-checks

grade-lock:
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) --only lock --out build/signoff_lock_$(GRADE_NAME)

# The own checks of the layout: four-state, scan flush, insertion, gating,
# SLVT share and power ratios. The RTL proofs are release 1.2's, run in its
# tree.
grade-checks: grade
	$(MAKE) -C $(GRADE_TREE) ECO_TREE= ECO2_TREE= ECO3_TREE= GRADE_TREE= GRADE=1200 -k \
	  check-fourstate check-scan check-clock check-gating check-vt check-power eco3-equiv-bad

# The grade through placement, with the constraint, macro, supply and
# floorplan checks, the proof of the placed netlist against the RTL and the
# early sign-off of the placed layout (continuous integration)
.PHONY: grade-placed
grade-placed: release1_3-check grade-tree
	$(MAKE) -C $(GRADE_TREE) ECO_TREE= ECO2_TREE= ECO3_TREE= GRADE_TREE= GRADE=1200 grade-placed-checks

# The flow's DRC deck over the whole die of the grade's layout before and
# after the threshold recovery, which routes the downsized cells' nets again
# (140 tile runs, over two hours at 4 jobs)
.PHONY: grade-drc-compare
grade-drc-compare: grade
	python3 scripts/drc_compare.py --start $(GRADE_TREE)/build/layout/6_final.gds \
	  --final $(GRADE_TREE)/$(FLOW_RESULTS)/6_final.gds --top $(TOP) --work build/drc_compare_grade \
	  --jobs $(DRC_COMPARE_JOBS)

# The comparison's report written again from its tile reports, where the
# inputs' sha256 match its record (about a minute). A folder without a record
# gets one only where every tile log's input polygon counts equal those of the
# present GDS. No prerequisite, since a rebuild writes the GDS files again.
GRADE_DRC_GDS := --start $(GRADE_TREE)/build/layout/6_final.gds --final $(GRADE_TREE)/$(FLOW_RESULTS)/6_final.gds

.PHONY: grade-drc-reuse grade-drc-trace grade-drc-bad
grade-drc-reuse:
	python3 scripts/drc_compare.py --reuse $(GRADE_DRC_GDS) --top $(TOP) --work build/drc_compare_grade \
	  --jobs $(DRC_COMPARE_JOBS)

# Nets at the grade's new M4 markers (about one minute)
GRADE_DRC_TRACE := --compare build/drc_compare_grade \
  --start-def $(GRADE_TREE)/build/layout/6_final.def --final-def $(GRADE_TREE)/$(FLOW_RESULTS)/6_final.def \
  --rerouted  $(GRADE_TREE)/$(FLOW_RESULTS)/eco3_changed_nets.txt \
  --start-gds $(GRADE_TREE)/build/layout/6_final.gds --final-gds $(GRADE_TREE)/$(FLOW_RESULTS)/6_final.gds

grade-drc-trace:
	python3 scripts/drc_trace.py $(GRADE_DRC_TRACE) --top $(TOP) --out build/drc_trace_grade

# The reuse seen to fail on a copy of the folder without one tile report and
# on the final GDS given as the start, and the trace without its search
# beside one-sided tip markers
grade-drc-bad:
	rm -rf build/drc_reuse_bad build/drc_trace_grade/bad
	mkdir -p build/drc_reuse_bad/removed build/drc_reuse_bad/swapped
	for file in $$(ls build/drc_compare_grade | grep -v '^drc_compare.rpt$$'); do \
	  ln -s $(BUILD_REAL)/drc_compare_grade/$$file build/drc_reuse_bad/swapped/; \
	  [ $$file = start_17.lyrdb ] || ln -s $(BUILD_REAL)/drc_compare_grade/$$file build/drc_reuse_bad/removed/; \
	done
	test -f build/drc_reuse_bad/removed/inputs.json -a ! -e build/drc_reuse_bad/removed/start_17.lyrdb
	if python3 scripts/drc_compare.py --reuse $(GRADE_DRC_GDS) --top $(TOP) --work build/drc_reuse_bad/removed; then \
	  echo "grade-drc-bad: FAIL the reuse passed a folder without start_17.lyrdb"; exit 1; \
	elif grep -q "^drc-compare: FAIL no tile file start_17.lyrdb " build/drc_reuse_bad/removed/drc_compare.rpt; then \
	  echo "grade-drc-bad: PASS the reuse fails on a folder without start_17.lyrdb"; \
	else echo "grade-drc-bad: FAIL the reuse failed for another reason"; exit 1; fi
	if python3 scripts/drc_compare.py --reuse --start $(GRADE_TREE)/$(FLOW_RESULTS)/6_final.gds \
	  --final $(GRADE_TREE)/$(FLOW_RESULTS)/6_final.gds --top $(TOP) --work build/drc_reuse_bad/swapped; then \
	  echo "grade-drc-bad: FAIL the reuse passed the final GDS as the start"; exit 1; \
	elif grep -q "^drc-compare: FAIL the start GDS .* has sha256 " build/drc_reuse_bad/swapped/drc_compare.rpt; then \
	  echo "grade-drc-bad: PASS the reuse fails on the final GDS given as the start"; \
	else echo "grade-drc-bad: FAIL the reuse failed for another reason"; exit 1; fi
	if python3 scripts/drc_trace.py $(GRADE_DRC_TRACE) --partner-reach 0 --top $(TOP) --out build/drc_trace_grade/bad; then \
	  echo "grade-drc-bad: FAIL the trace passed without its search beside tip markers"; exit 1; \
	elif grep -q "^drc-trace: FAIL no M4 shape at place 9 (M4.S.3) differs between the releases" \
	  build/drc_trace_grade/bad/drc_trace.rpt; then \
	  echo "grade-drc-bad: PASS the trace fails on a place whose cause it does not reach"; \
	else echo "grade-drc-bad: FAIL the trace failed for another reason"; exit 1; fi

# The grade's power limits seen to fail: the breakdown of its views judged
# again against limits below its figures (a few seconds, once make views has
# built them)
.PHONY: grade-power-bad
grade-power-bad:
	cd $(GRADE_TREE) && if python3 scripts/power_breakdown.py --reuse --netlist $(VIEW_DIR)/$(TOP).v \
	  --def $(FLOW_RESULTS)/6_final.def --spef $(VIEW_DIR)/$(TOP).spef \
	  --vcds $(foreach load,idle quarter full,$(load)=$(VIEW_WORK)/power/$(load).vcd) \
	  --work $(VIEW_WORK)/breakdown --out build/power_bad/power_breakdown.rpt \
	  --max-full-mw 20 --max-leakage-uw 300; then \
	  echo "grade-power-bad: FAIL the breakdown passed limits below its figures"; exit 1; \
	else echo "grade-power-bad: PASS the breakdown fails on limits below its figures"; fi

# Release 1.2's routed layout timed at the grade's clock, with the endpoints
# below 0 ps by unit and path type and the budgets of the specification,
# section 17 (about 2 minutes a reading). GRADE_PERIOD=941 reads it at the
# product's clock, and GRADE_SCAN_EN=free as the flow does.
.PHONY: grade-budget
grade-budget: eco2
	mkdir -p build/grade_plan
	GRADE_LAYOUT=$(ECO2_TREE)/$(FLOW_RESULTS) GRADE_OUT=build/grade_plan \
	  openroad -no_init -exit -threads 4 scripts/grade_budget.tcl > build/grade_plan/grade_budget.log 2>&1 \
	  || { tail -20 build/grade_plan/grade_budget.log; exit 1; }
	tail -1 build/grade_plan/grade_budget.log

# ------------------------------------------------------------------------------
# Grade stages, run inside the tree
# ------------------------------------------------------------------------------

ifneq ($(GRADE),)
include flow/grade$(GRADE).mk
endif

.PHONY: grade-layout grade-final

grade-layout:
	$(MAKE) flow-final FLOW_RESULTS=$(GRADE_LAYOUT)

grade-final: grade-layout
	$(MAKE) eco3-final eco3-picture

.PHONY: grade-placed-checks
grade-placed-checks:
	$(MAKE) flow-check equiv-place early-place FLOW_RESULTS=$(GRADE_LAYOUT) CONFIG=$(GRADE_CONFIG)

# ------------------------------------------------------------------------------
# Release 3.0: the compact derivative
# ------------------------------------------------------------------------------

# Release 1.2's function at 941 ps in a 500-row outline, with each 256x128
# memory built from two 256x64 halves, laid out from synthesis in a fifth
# copy of the checkout. Its settings are in flow/compact.mk.
COMPACT_TREE       ?= build/compact
COMPACT_PATCHES    := $(ECO2_PATCHES) eco/compact.patch
COMPACT_CONFIG     := signoff/clarinet_srs_compact.toml
COMPACT_NAME       := clarinet_srs_compact
COMPACT_TREE_STAMP := build/compact_tree.done.$(ECO_TREE_KEY)
COMPACT_MAKE        = $(MAKE) -C $(COMPACT_TREE) ECO_TREE= ECO2_TREE= ECO3_TREE= GRADE_TREE= COMPACT_TREE= COMPACT=1

.PHONY: compact-tree compact compact-placed compact-routed

compact-tree: $(COMPACT_TREE_STAMP)

$(COMPACT_TREE_STAMP):
	rm -rf $(COMPACT_TREE).new && mkdir -p $(COMPACT_TREE).new $(COMPACT_TREE)/build
	tar --exclude=./build --exclude=./.git -cf - . | tar -C $(COMPACT_TREE).new -xf -
	for patch in $(COMPACT_PATCHES); do \
	  patch -d $(COMPACT_TREE).new -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	cd $(COMPACT_TREE).new && python3 model/gen_cases.py > /dev/null
	rsync -rlc --delete --exclude /build $(COMPACT_TREE).new/ $(COMPACT_TREE)/
	rm -rf $(COMPACT_TREE).new
	rm -f build/compact_tree.done.* && touch $@

# Synthesis, the layout to GDS and the threshold recovery, all in the tree
compact: compact-tree
	$(COMPACT_MAKE) compact-final

# The derivative through placement, with the constraint, macro, supply and
# floorplan checks of its own plan, the floorplan check seen to fail, the
# proof of the placed netlist against the RTL and the early sign-off of the
# placed layout (continuous integration)
compact-placed: compact-tree
	$(COMPACT_MAKE) compact-placed-checks

compact-routed: compact-tree
	$(COMPACT_MAKE) compact-layout

# The derivative alone: its whole sign-off run in the tree, with the record
# left in build/compact_record.csv, the lock check at the root and the own
# checks
.PHONY: signoff-compact compact-lock compact-checks
signoff-compact: compact
	cd $(COMPACT_TREE) && signoff run $(COMPACT_CONFIG) -j 8 --record --out build/signoff/$(COMPACT_NAME)
	grep -h '^$(COMPACT_NAME),' $(COMPACT_TREE)/runs/signoff.csv > build/compact_record.csv
	$(MAKE) compact-lock
	$(MAKE) compact-checks

compact-lock:
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES) --only lock --out build/signoff_lock_$(COMPACT_NAME)

# The own checks of the layout, the proofs of the wrapper and of the RTL
# against release 1.2's, each with its bad input, and the RTL checks of the
# derivative's own RTL
compact-checks: compact eco2-tree
	$(COMPACT_MAKE) -k check-fourstate check-scan check-clock check-gating check-vt check-power \
	  check-spares check-spares-bad eco3-equiv-bad
	$(MAKE) compact-wrapper-check compact-wrapper-check-bad compact-rtl-equiv compact-rtl-equiv-bad

# The flow's DRC deck over the whole die of the derivative's layout before
# and after its threshold recovery (about two hours at 4 jobs), and the nets
# at its new M4 markers (about a minute, from the comparison as it stands)
.PHONY: compact-drc-compare compact-drc-trace
compact-drc-compare: compact
	python3 scripts/drc_compare.py --start $(COMPACT_TREE)/build/layout/6_final.gds \
	  --final $(COMPACT_TREE)/$(FLOW_RESULTS)/6_final.gds --top $(TOP) --work build/drc_compare_compact \
	  --jobs $(DRC_COMPARE_JOBS)

compact-drc-trace:
	python3 scripts/drc_trace.py --compare build/drc_compare_compact \
	  --start-def $(COMPACT_TREE)/build/layout/6_final.def --final-def $(COMPACT_TREE)/$(FLOW_RESULTS)/6_final.def \
	  --rerouted $(COMPACT_TREE)/$(FLOW_RESULTS)/eco3_changed_nets.txt \
	  --start-gds $(COMPACT_TREE)/build/layout/6_final.gds --final-gds $(COMPACT_TREE)/$(FLOW_RESULTS)/6_final.gds \
	  --top $(TOP) --out build/drc_trace_compact

# ------------------------------------------------------------------------------
# Compact derivative stages, run inside the tree
# ------------------------------------------------------------------------------

.PHONY: compact-place compact-layout compact-final

compact-place:
	$(MAKE) flow-place FLOW_RESULTS=$(COMPACT_LAYOUT)

compact-layout:
	$(MAKE) flow-final FLOW_RESULTS=$(COMPACT_LAYOUT)

compact-final: compact-layout
	$(MAKE) eco3-final eco3-picture

.PHONY: compact-placed-checks compact-floorplan-bad
compact-placed-checks:
	$(MAKE) flow-check equiv-place early-place FLOW_RESULTS=$(COMPACT_LAYOUT) CONFIG=$(COMPACT_CONFIG)
	$(MAKE) compact-floorplan-bad

# The floorplan check seen to fail on a copy of the placed layout with the
# IFFT delay macro mirrored, its pins away from the middle channel
compact-floorplan-bad: compact-place
	mkdir -p build/floorplan_bad
	sed -E 's/^( *- u_ifft\.u_stage1\.u_delay\.u_macro fakeregfile_32x46 \+ FIXED \( [0-9]+ [0-9]+ \)) N ;/\1 FN ;/' \
	  $(COMPACT_LAYOUT)/3_place.def > build/floorplan_bad/3_place.def
	! cmp -s $(COMPACT_LAYOUT)/3_place.def build/floorplan_bad/3_place.def
	if python3 scripts/check_floorplan.py --def build/floorplan_bad/3_place.def --chains $(COMPACT_LAYOUT)/3_place.chains \
	  --platform $(PLATFORM_DIR) --flow $(FLOW_DIR) --plan $(MACRO_PLAN) > build/floorplan_bad/check.log; then \
	  echo "compact-floorplan-bad: FAIL the check passed a mirrored delay macro"; exit 1; \
	elif grep -q "^FAIL  u_ifft.u_stage1.u_delay.u_macro faces its channel (N): FN" build/floorplan_bad/check.log; then \
	  echo "compact-floorplan-bad: PASS the check fails on a mirrored delay macro"; \
	else tail -5 build/floorplan_bad/check.log; echo "compact-floorplan-bad: FAIL the check failed for another reason"; exit 1; fi

# ------------------------------------------------------------------------------
# Pictures of the documents
# ------------------------------------------------------------------------------

# Release 1.3's and the compact derivative's whole layouts for the README,
# release 1.3's downsized cells and the grade's whole layout for the release
# history. The viewer writes full-colour PNGs of 0.4 to 1.7 MB, so both
# are cut to a 256-colour palette without dither, and the cells picture, which
# its script draws 1400 pixels wide, is halved first. Metadata are stripped so
# that a rerun gives the same bytes. Neither may reach DOC_PICTURE_LIMIT, and
# doc/ is written only once both are within it.
DOC_PICTURE_DIR   := build/doc_pictures
DOC_PICTURE_LIMIT ?= 204800
DOC_PICTURES      := layout_small layout_eco3_small layout_grade_small layout_compact_small

.PHONY: doc-pictures
doc-pictures: eco3 grade compact
	mkdir -p $(DOC_PICTURE_DIR)
	$(PICTURE_ENV) PICTURE_DEF=$(ECO3_TREE)/$(FLOW_RESULTS)/6_final.def PICTURE_PNG=$(DOC_PICTURE_DIR)/layout_full.png \
	  PICTURE_WIDTH=640 openroad -no_init -exit $(FLOW_DIR)/picture.tcl > $(DOC_PICTURE_DIR)/layout_full.log 2>&1 \
	  || { tail -20 $(DOC_PICTURE_DIR)/layout_full.log; exit 1; }
	magick $(DOC_PICTURE_DIR)/layout_full.png -strip -alpha off +dither -colors 256 \
	  PNG8:$(DOC_PICTURE_DIR)/layout_small.png
	magick $(ECO3_TREE)/$(FLOW_RESULTS)/eco3_cells.png -strip -alpha off -resize 700x +dither -colors 256 \
	  PNG8:$(DOC_PICTURE_DIR)/layout_eco3_small.png
	$(PICTURE_ENV) PICTURE_DEF=$(GRADE_TREE)/$(FLOW_RESULTS)/6_final.def PICTURE_PNG=$(DOC_PICTURE_DIR)/grade_full.png \
	  PICTURE_WIDTH=640 openroad -no_init -exit $(FLOW_DIR)/picture.tcl > $(DOC_PICTURE_DIR)/grade_full.log 2>&1 \
	  || { tail -20 $(DOC_PICTURE_DIR)/grade_full.log; exit 1; }
	magick $(DOC_PICTURE_DIR)/grade_full.png -strip -alpha off +dither -colors 256 \
	  PNG8:$(DOC_PICTURE_DIR)/layout_grade_small.png
	$(PICTURE_ENV) MACRO_CELLS="fakeram_256x64 fakeram7_256x32 fakeregfile_32x46" \
	  PICTURE_DEF=$(COMPACT_TREE)/$(FLOW_RESULTS)/6_final.def PICTURE_PNG=$(DOC_PICTURE_DIR)/compact_full.png \
	  PICTURE_WIDTH=582 openroad -no_init -exit $(FLOW_DIR)/picture.tcl > $(DOC_PICTURE_DIR)/compact_full.log 2>&1 \
	  || { tail -20 $(DOC_PICTURE_DIR)/compact_full.log; exit 1; }
	magick $(DOC_PICTURE_DIR)/compact_full.png -strip -alpha off +dither -colors 256 \
	  PNG8:$(DOC_PICTURE_DIR)/layout_compact_small.png
	@for picture in $(DOC_PICTURES); do \
	  size=$$(stat -c %s $(DOC_PICTURE_DIR)/$$picture.png); \
	  if [ $$size -ge $(DOC_PICTURE_LIMIT) ]; then \
	    echo "doc-pictures: FAIL $$picture.png has $$size bytes, the limit is $(DOC_PICTURE_LIMIT)"; exit 1; \
	  fi; \
	  echo "doc-pictures: $$picture.png has $$size bytes"; \
	done
	for picture in $(DOC_PICTURES); do cp $(DOC_PICTURE_DIR)/$$picture.png doc/$$picture.png; done
