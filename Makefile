PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(PROJECT_DIR)/flow/flow.mk
include $(PROJECT_DIR)/scripts/checks.mk
include $(PROJECT_DIR)/scripts/handoff.mk

SIGNOFF ?= signoff
JOBS    ?= 4
SIGNOFF_OUT = $(PROJECT_DIR)/build/signoff
SIGNOFF_FLAGS ?=

.PHONY: all test model check-model bench bench-top bench-part mutants mutants-part mutants-top coverage \
        early early-part early-top ci-flow ci-place ci-top ci-placed signoff signoff-checks clean

all: test

# REFERENCE MODEL
model:
	python3 model/gen_cases.py

check-model:
	python3 model/test_model.py
	python3 model/metric_spread.py

# FUNCTION
# Each level's sign-off run gets a folder of its own, since a run empties its folder.
MUTANTS_TOP_JOBS ?= $(JOBS)

bench: bench-top bench-part
bench-top:
	$(SIGNOFF) run signoff/pdcch_top.toml --only lock,design,bench -j $(JOBS) --out $(SIGNOFF_OUT)/bench_top
bench-part:
	$(SIGNOFF) run signoff/pdcch_part.toml --only lock,design,bench -j $(JOBS) --out $(SIGNOFF_OUT)/bench_part

mutants: mutants-part mutants-top
mutants-part:
	$(SIGNOFF) run signoff/pdcch_part.toml --only mutants -j $(JOBS) --out $(SIGNOFF_OUT)/mutants_part
mutants-top:
	$(SIGNOFF) run signoff/pdcch_top.toml --only mutants -j $(MUTANTS_TOP_JOBS) --out $(SIGNOFF_OUT)/mutants_top

coverage:
	$(SIGNOFF) run signoff/pdcch_top.toml --only coverage -j $(JOBS) --out $(SIGNOFF_OUT)/coverage_top

# PARTITION THROUGH PLACEMENT
# Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply (check-placed-part), and on a miss of the floorplan and scan targets.
ci-flow: synth-part floorplan-part place-part
	$(MAKE) --no-print-directory check-placed-part check-floorplan

early: early-part early-top
early-part:
	$(SIGNOFF) run signoff/pdcch_part.toml --early build/flow/pdcch_part/placed.def -j $(JOBS) --out $(SIGNOFF_OUT)/early_part
early-top:
	$(SIGNOFF) run signoff/pdcch_top.toml --early build/flow/pdcch_top/synth/pdcch_top.v -j $(JOBS) --out $(SIGNOFF_OUT)/early_top

# SIGN-OFF
# Every level from a clean checkout to GDS and its hand-off views, then the sign-off command on the
# partition, beside the project's own checks of the layouts, and on the top, whose levels check reads
# the partition's run. The drops with spread partition current (top alone, and flat over the whole
# hierarchy) need both runs' power. Each part runs even if one before it failed, and any failure fails
# the target.
signoff: layouts handoff
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	$(MAKE) --no-print-directory -k signoff-checks > $(SIGNOFF_OUT)/checks.log 2>&1 & checks=$$!; \
	$(SIGNOFF) run signoff/pdcch_part.toml -j $(JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/pdcch_top.toml -j $(JOBS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$checks || status=1; \
	cat $(SIGNOFF_OUT)/checks.log; \
	$(MAKE) --no-print-directory ir-top || status=1; \
	$(MAKE) --no-print-directory ir-flat || status=1; \
	exit $$status

signoff-checks: bump-check x-check-netlist slvt-check scan-check scan-check-top mbist-netlist mbist-guide-netlist \
                mbist-power flat-timing clock-report spare-report port-gates port-activity

# CONTINUOUS INTEGRATION
# The steps run side by side on about 12 cores, at most CI_JOBS at a time. The top's mutants take
# longest and start first. They spend their first ten minutes in two single-threaded proofs and end
# with the mutant runs, when little else is left, so they get CI_MUTANTS_JOBS jobs.
CI_JOBS         ?= 4
CI_MUTANTS_JOBS ?= 8
CI_STEPS = mutants-top mutants-part ci-place ci-top ci-placed bench-top bench-part check-model x-check mbist-guide \
           port-gates port-gates-bad

test:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target MUTANTS_TOP_JOBS=$(CI_MUTANTS_JOBS) $(CI_STEPS)

# The flow's own make is given its steps in order on one command line, so it must never see a
# jobserver (-j1). Only ci-place, then ci-top, rewrites the flow's stamps, since two makes that hash
# the same stage at once would clash. The checks of the placed partition read its files only.
ci-place:
	$(MAKE) --no-print-directory -j1 ci-flow

ci-top: ci-place
	$(MAKE) --no-print-directory -j1 synth-top
	$(MAKE) --no-print-directory early-top

ci-placed: ci-place
	$(MAKE) --no-print-directory equiv-part slvt-check scan-check early-part

clean:
	rm -rf build/flow build/signoff
