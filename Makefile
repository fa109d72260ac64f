# Crewkerne build

SHELL := /bin/bash
ROOT := $(CURDIR)
export TMPDIR ?= /tmp

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include flow/trial.mk
include tools/sim.mk
include model/model.mk
include scripts/checks.mk
include tools/equiv.mk
include scripts/release_1_2.mk
include scripts/release_1_3.mk
include scripts/release_1_4.mk
include scripts/power.mk

SIGNOFF_OUT = build/signoff
placed_def = $(PD_BUILD)/$(1)/judge/3_6_place_repair_timing.def

.PHONY: help setup check check-bench check-early check-flow check-equiv signoff signoff-layouts \
  signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 release-1.2-all release-1.3-all
help:
	@echo "make setup      install the Debian packages that the project uses"
	@echo "make check      continuous integration: bench, constraints, flow, equivalence, floorplan"
	@echo "make signoff    release 1.4: releases 1.0 to 1.3 rebuilt, the two-core derivative, then sign-off and the own checks"
	@echo "make signoff-1.3  release 1.3: releases 1.0 to 1.2 rebuilt, release 1.3, then sign-off and the own checks"
	@echo "make signoff-1.2  release 1.2: releases 1.0 and 1.1, the spares and the trial, then sign-off and the own checks"
	@echo "make signoff-1.1  release 1.1: release 1.0's layouts, the ECO, then sign-off and the own checks"
	@echo "make signoff-1.0  release 1.0: every level to GDS, then sign-off and the own checks"
	@echo "make model      the protocol models (outside CI)"
	@echo "make handoff    the views for chip integration, after make signoff"

# Debian packages
setup:
	apt-get update -qq
	apt-get install -y -qq make python3 rumur >/dev/null

# bench, design, coverage and mutants of every level of release 1.4, and the
# bench of releases 1.3, 1.1 and 1.0, which stand open on their errata
SIGNOFF_CORES ?= $(shell nproc)
check-bench:
	signoff run signoff/crewkerne_1_4.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/ci_bench_1.4c
	signoff run signoff/crew_core_1_4.toml --only lock,design,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/ci_core_design_1.4c
	signoff run signoff/crewkerne_2c.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/ci_bench_1.4
	signoff run signoff/crew_core_2c.toml --only lock,design,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/ci_core_design_1.4
	signoff run signoff/crewkerne_1_3.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/ci_bench_1.3
	signoff run signoff/crewkerne_eco1.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/ci_bench
	signoff run signoff/crewkerne.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/ci_bench_1.0

# flow at full size through detailed routing at every level, and the ECO of
# release 1.1 on both revisions' partitions
check-flow: crew_core-judge crew_core-route crew_core-views crewkerne-judge crewkerne-route \
  crewkerne_b-core crewkerne_b-judge crewkerne_b-route \
  $(call r11_results,crew_core)/6_final.odb $(call r11_results,$(revb_core))/6_1_fill.odb

# equivalence of each level's last netlist with the RTL, and of release
# 1.1's patched partition with the 1.1 RTL
check-equiv: check-flow
	$(MAKE) equiv-crew_core equiv-crewkerne equiv-crew_core-1.1

# constraints of each placed level
check-early: check-flow
	signoff run signoff/crew_core.toml --early $(call placed_def,crew_core) --out $(SIGNOFF_OUT)/ci_core_early
	signoff run signoff/crewkerne.toml --early $(call placed_def,crewkerne) --out $(SIGNOFF_OUT)/ci_top_early

# the two-core derivative's levels through global routing, on the CPUs that
# the three-core flow leaves free, with the partition's views taken from its
# placement. The tops' stitch still reads the partition's chain lengths from
# its final netlist, so the partition is laid out to its final stage too.
R14_CI_CPUS ?= 8-14
R14_CI_THREADS ?= 7
R14_CI_LOG = $(PD_BUILD)/check_flow_1_4.log
.PHONY: check-flow-1.4 check-flow-all
check-flow-1.4:
	$(MAKE) release-1.4-crew_core_2c-grt release-1.4-crewkerne_2c-grt release-1.4-crewkerne_2c_b-grt \
	  PD_CPUS=$(R14_CI_CPUS) PD_THREADS=$(R14_CI_THREADS) C2_VIEW_SOURCE=3_6_place_repair_timing

check-flow-all:
	@mkdir -p $(PD_BUILD)
	status=0; \
	$(MAKE) check-flow-1.4 >$(R14_CI_LOG) 2>&1 & derivative=$$!; \
	$(MAKE) check-flow || status=1; \
	wait $$derivative || { status=1; tail -n 40 $(R14_CI_LOG); }; \
	exit $$status

check: check-bench check-flow-all check-routed check-early check-equiv check-floorplan

# Release 1.0: every level of both revisions to GDS, then sign-off of each
# partition and top, the own checks of the final layouts, and the hand-off
# views
signoff-layouts: crew_core-final crew_core-views crewkerne-final crewkerne_b-core crewkerne_b-final

signoff-1.0: signoff-layouts
	status=0; \
	for config in crew_core crewkerne crewkerne_b_core crewkerne_b; do \
	  signoff run signoff/$$config.toml --record --out $(SIGNOFF_OUT)/$$config || status=1; \
	done; \
	$(MAKE) check-layout-own || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# Release 1.1: release 1.0's layouts, the ECO on each, then sign-off of the
# four 1.1 levels, the own checks of both revisions on the 1.1 layouts, and
# the 1.1 hand-off views
signoff-1.1: signoff-layouts release-1.1-layouts
	status=0; \
	for config in crew_core_eco1 crewkerne_eco1 crewkerne_b_core_eco1 crewkerne_b_eco1; do \
	  signoff run signoff/$$config.toml --record --out $(SIGNOFF_OUT)/$$config || status=1; \
	done; \
	$(MAKE) check-release-1.1 || status=1; \
	$(MAKE) handoff-1.1 || status=1; \
	exit $$status

# Release 1.2: releases 1.0 and 1.1, the spares on every 1.1 level and the
# trial on both revisions' partitions, then sign-off of the four 1.2 levels
# with the revisions side by side, then sign-off of the two trial levels
# beside the own checks of both revisions on the 1.2 layouts and the 1.2
# hand-off views, which read only the 1.2 levels' sign-off outputs.
SIGNOFF_A_CPUS ?= 0-6
SIGNOFF_B_CPUS ?= 7-13
SIGNOFF_SIDE_THREADS ?= 7
TRIAL_A_CPUS ?= 0-5
TRIAL_B_CPUS ?= 6-11
TRIAL_THREADS ?= 6
CHECK_CPUS ?= 12-14
signoff_series = status=0; for config in $(2); do \
  taskset -c $(1) signoff run signoff/$$config.toml --record -j $(3) --out $(SIGNOFF_OUT)/$$config \
    >$(SIGNOFF_OUT)/$$config.log 2>&1 || status=1; tail -n 1 $(SIGNOFF_OUT)/$$config.log; done; exit $$status

release-1.2-all: signoff-layouts release-1.1-layouts release-1.2-layouts trial-layouts

signoff-1.2: release-1.2-all
	@mkdir -p $(SIGNOFF_OUT)
	status=0; \
	( $(call signoff_series,$(SIGNOFF_A_CPUS),crew_core_1_2 crewkerne_1_2,$(SIGNOFF_SIDE_THREADS)) ) & side_a=$$!; \
	( $(call signoff_series,$(SIGNOFF_B_CPUS),crewkerne_b_core_1_2 crewkerne_b_1_2,$(SIGNOFF_SIDE_THREADS)) ) & side_b=$$!; \
	wait $$side_a || status=1; \
	wait $$side_b || status=1; \
	( $(call signoff_series,$(TRIAL_A_CPUS),crew_core_mo,$(TRIAL_THREADS)) ) & side_a=$$!; \
	( $(call signoff_series,$(TRIAL_B_CPUS),crewkerne_b_core_mo,$(TRIAL_THREADS)) ) & side_b=$$!; \
	taskset -c $(CHECK_CPUS) $(MAKE) check-release-1.2 PD_CPUS=$(CHECK_CPUS) || status=1; \
	taskset -c $(CHECK_CPUS) $(MAKE) handoff-1.2 PD_CPUS=$(CHECK_CPUS) || status=1; \
	wait $$side_a || status=1; \
	wait $$side_b || status=1; \
	exit $$status

# Release 1.3: releases 1.0 to 1.2 rebuilt beside the 1.3 layouts, then
# sign-off of the four 1.3 levels with the revisions side by side, then the
# own checks of both revisions on the 1.3 layouts and the 1.3 hand-off views.
# Each 1.3 level takes its pins from the 1.2 level, so the 1.2 partitions
# are built first, then the 1.3 partitions beside the older tops, then the
# 1.3 tops.
R13_CPUS ?= 0-7
OLD_RELEASE_CPUS ?= 8-14
R12_PARTITIONS = $(foreach level,crew_core $(revb_core),$(call r12_results,$(level),r12)/6_final.odb)
release-1.3-all:
	@mkdir -p $(PD_BUILD)
	$(MAKE) $(R12_PARTITIONS)
	status=0; \
	taskset -c $(OLD_RELEASE_CPUS) $(MAKE) signoff-layouts release-1.1-layouts release-1.2-layouts \
	  PD_CPUS=$(OLD_RELEASE_CPUS) >$(PD_BUILD)/older_releases.log 2>&1 & older=$$!; \
	taskset -c $(R13_CPUS) $(MAKE) release-1.3-partitions PD_CPUS=$(R13_CPUS) || status=1; \
	wait $$older || { status=1; tail -n 20 $(PD_BUILD)/older_releases.log; }; \
	exit $$status
	$(MAKE) release-1.3-layouts

signoff-1.3: release-1.3-all
	@mkdir -p $(SIGNOFF_OUT)
	status=0; \
	( $(call signoff_series,$(SIGNOFF_A_CPUS),crew_core_1_3 crewkerne_1_3,$(SIGNOFF_SIDE_THREADS)) ) & side_a=$$!; \
	( $(call signoff_series,$(SIGNOFF_B_CPUS),crewkerne_b_core_1_3 crewkerne_b_1_3,$(SIGNOFF_SIDE_THREADS)) ) & side_b=$$!; \
	wait $$side_a || status=1; \
	wait $$side_b || status=1; \
	$(MAKE) check-release-1.3 || status=1; \
	$(MAKE) handoff-1.3 || status=1; \
	exit $$status

# Release 1.4: releases 1.0 to 1.3 rebuilt and held to their digests at
# once, so that a mismatch stops the run before any sign-off; then the 1.4
# layouts, the three-core block's beside the derivative's after the one
# synthesis of the partition that they share; then sign-off of the four
# three-core levels with the revisions side by side, of the derivative's
# partition and of its tops side by side, equivalence of the derivative's
# final netlists, the reset-domain crossings of both tops, the own checks of
# both revisions of the three-core block and of the derivative, the current
# in the derivative partition's rail feeds and the 1.4 hand-off views. A
# top's levels check reads its partition's sign-off, so each partition goes
# first.
R14_SIGNOFF_THREADS ?= 7
R14C_THREADS ?= 8
R14C_CPUS ?= 0-7
R14_TREE_CPUS ?= 8-14
.PHONY: release-1.4-layouts
release-1.4-layouts:
	@mkdir -p $(PD_BUILD)
	$(MAKE) release-1.4c-release-1.3-synth PD_CPUS=$(R14C_CPUS) PD_THREADS=$(R14C_THREADS)
	status=0; \
	taskset -c $(R14_TREE_CPUS) $(MAKE) release-1.4-all PD_CPUS=$(R14_TREE_CPUS) \
	  >$(PD_BUILD)/release_1_4_derivative.log 2>&1 & derivative=$$!; \
	taskset -c $(R14C_CPUS) $(MAKE) release-1.4c-release-1.3-layouts PD_CPUS=$(R14C_CPUS) \
	  PD_THREADS=$(R14C_THREADS) || status=1; \
	wait $$derivative || { status=1; tail -n 20 $(PD_BUILD)/release_1_4_derivative.log; }; \
	exit $$status

signoff-1.4: release-1.3-all
	@mkdir -p $(SIGNOFF_OUT)
	scripts/check_layout_digests runs/layout_digests.txt $(PD_BUILD) 1.0 1.1 1.2 1.3 >$(PD_BUILD)/layout_digests.log 2>&1; \
	  status=$$?; tail -n 1 $(PD_BUILD)/layout_digests.log; exit $$status
	$(MAKE) release-1.4-layouts
	scripts/check_layout_digests runs/layout_digests.txt $(PD_BUILD) 1.4 >$(PD_BUILD)/layout_digests_1.4.log 2>&1; \
	  status=$$?; tail -n 1 $(PD_BUILD)/layout_digests_1.4.log; exit $$status
	status=0; \
	( $(call signoff_series,$(SIGNOFF_A_CPUS),crew_core_1_4 crewkerne_1_4,$(R14_SIGNOFF_THREADS)) ) & side_a=$$!; \
	( $(call signoff_series,$(SIGNOFF_B_CPUS),crewkerne_b_core_1_4 crewkerne_b_1_4,$(R14_SIGNOFF_THREADS)) ) & side_b=$$!; \
	wait $$side_a || status=1; \
	wait $$side_b || status=1; \
	( $(call signoff_series,$(SIGNOFF_A_CPUS),crew_core_2c,$(R14_SIGNOFF_THREADS)) ) || status=1; \
	( $(call signoff_series,$(SIGNOFF_A_CPUS),crewkerne_2c,$(R14_SIGNOFF_THREADS)) ) & side_a=$$!; \
	( $(call signoff_series,$(SIGNOFF_B_CPUS),crewkerne_2c_b,$(R14_SIGNOFF_THREADS)) ) & side_b=$$!; \
	wait $$side_a || status=1; \
	wait $$side_b || status=1; \
	$(MAKE) equiv-1.4 || status=1; \
	$(MAKE) check-reset-crossing-1.4 || status=1; \
	$(MAKE) check-release-1.4c || status=1; \
	$(MAKE) check-release-1.4 || status=1; \
	$(MAKE) check-rail-current-1.4 || status=1; \
	$(MAKE) handoff-1.4c || status=1; \
	$(MAKE) handoff-1.4 || status=1; \
	exit $$status

signoff: signoff-1.4
