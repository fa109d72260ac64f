# Crewkerne build

SHELL := /bin/bash
ROOT := $(CURDIR)
export TMPDIR ?= /tmp

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include tools/sim.mk
include model/model.mk
include scripts/checks.mk

SIGNOFF_OUT = build/signoff
placed_def = $(PD_BUILD)/$(1)/judge/3_6_place_repair_timing.def

.PHONY: help setup check check-bench check-early check-flow signoff
help:
	@echo "make setup      install the Debian packages that the project uses"
	@echo "make check      continuous integration: bench, constraints, flow, equivalence, floorplan"
	@echo "make signoff    every level from a clean checkout to GDS, then sign-off and the own checks"
	@echo "make model      the protocol models (outside CI)"

# Debian packages
setup:
	apt-get update -qq
	apt-get install -y -qq make python3 rumur >/dev/null

# bench and design of every level
check-bench:
	signoff run signoff/crewkerne.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_bench
	signoff run signoff/crew_core.toml --only lock,design --out $(SIGNOFF_OUT)/ci_core_design

# flow at full size, as far as it goes
check-flow: crew_core-judge crew_core-views crewkerne-judge

# constraints of each placed level
check-early: check-flow
	signoff run signoff/crew_core.toml --early $(call placed_def,crew_core) --out $(SIGNOFF_OUT)/ci_core_early
	signoff run signoff/crewkerne.toml --early $(call placed_def,crewkerne) --out $(SIGNOFF_OUT)/ci_top_early

check: check-bench check-flow check-early check-floorplan
