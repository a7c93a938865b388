# ============================================================================
# Makefile : build, test and sign-off targets of Mataura-HIZ
# ============================================================================

export FLOW_HOME ?= /opt/orfs/flow
SHELL := /bin/bash

include flow/slice.mk
include flow/top.mk

SIGNOFF      = signoff run
SLICE_CONFIG_TOML = signoff/hiz_slice.toml
TOP_CONFIG_TOML   = signoff/hiz_top.toml

.PHONY: all ci function early platform model bench test-checks signoff views build-all build-top \
        signoff-slice signoff-top signoff-scripts

all: slice-place top-place

# ----------------------------------------------------------------------------
# Platform copy without the withdrawn macro
# ----------------------------------------------------------------------------
platform: $(PLATFORM_COPY)

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------
model:
	scripts/run_models.sh

# ----------------------------------------------------------------------------
# Function: lock, design, bench and mutants at both levels
# ----------------------------------------------------------------------------
bench:
	$(SIGNOFF) $(TOP_CONFIG_TOML) --only lock,design,bench --out build/signoff/bench_top

function:
	$(SIGNOFF) $(TOP_CONFIG_TOML) --only lock,design,bench,coverage,mutants --out build/signoff/function_top
	$(SIGNOFF) $(SLICE_CONFIG_TOML) --only lock,design,bench,coverage,mutants --out build/signoff/function_slice

# ----------------------------------------------------------------------------
# Early sign-off of constraints: slice on its placed database, top on its
# synthesized netlist
# ----------------------------------------------------------------------------
early:
	$(SIGNOFF) $(SLICE_CONFIG_TOML) --early $(SLICE_BUILD)/3_place.odb
	$(SIGNOFF) $(TOP_CONFIG_TOML) --early $(TOP_RESULTS)/1_2_yosys.v

# ----------------------------------------------------------------------------
# Own checks, each seen to fail on its bad input
# ----------------------------------------------------------------------------
test-checks:
	scripts/test_checks.sh

# ----------------------------------------------------------------------------
# Full build and sign-off
# ----------------------------------------------------------------------------
# Every level from the sources to GDS, then the sign-off command at both
# levels and the project's own scripts. The slice's sign-off runs beside the
# top's build, on the cores that the top's detailed route leaves (it takes
# 12 of them), and its output goes to build/signoff_slice.log. Each sign-off
# step runs even when another one fails, the top's sign-off only once the
# top is built, and the target fails if any step did.
signoff:
	$(MAKE) slice-final
	status=0; \
	$(MAKE) signoff-slice > build/signoff_slice.log 2>&1 & slice_pid=$$!; \
	if $(MAKE) build-top; then $(MAKE) signoff-top || status=1; else status=1; fi; \
	wait $$slice_pid || status=1; \
	cat build/signoff_slice.log; \
	$(MAKE) signoff-scripts || status=1; \
	exit $$status

build-all:
	$(MAKE) slice-final
	$(MAKE) build-top

build-top:
	$(MAKE) top-slice-views
	$(MAKE) top-place
	$(MAKE) top-cts
	$(MAKE) top-grt
	$(MAKE) top-route
	$(MAKE) top-eco
	$(MAKE) top-final

# The full runs renew their rows in runs/signoff.csv (SIGNOFF_RECORD= for
# a run that only compares with them)
SIGNOFF_RECORD ?= --record

signoff-slice:
	$(SIGNOFF) $(SLICE_CONFIG_TOML) $(SIGNOFF_RECORD)

signoff-top:
	$(SIGNOFF) $(TOP_CONFIG_TOML) $(SIGNOFF_RECORD)

signoff-scripts:
	scripts/run_own_checks.sh

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, each read once by
# the tool that takes it. The netlists, parasitics and constraints are those
# of the last sign-off run at each level, which must be of the final
# databases.
views:
	scripts/collect_views.sh build/views

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Separate runs, since the top's rules look for the slice's database when
# make reads them
ci:
	$(MAKE) function
	scripts/bench_seeds.sh
	$(MAKE) slice-ci
	$(MAKE) top-synth
	$(MAKE) early
	$(MAKE) test-checks
