PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(PROJECT_DIR)/flow/flow.mk
include $(PROJECT_DIR)/scripts/checks.mk
include $(PROJECT_DIR)/scripts/handoff.mk

SIGNOFF ?= signoff
JOBS    ?= 4
SIGNOFF_OUT = $(PROJECT_DIR)/build/signoff
SIGNOFF_FLAGS ?=

.PHONY: all test model check-model bench mutants coverage early ci-flow signoff signoff-checks clean

all: test

# REFERENCE MODEL
model:
	python3 model/gen_cases.py

check-model:
	python3 model/test_model.py
	python3 model/metric_spread.py

# FUNCTION
# Each level's sign-off run gets a folder of its own, since a run empties its folder.
bench:
	$(SIGNOFF) run signoff/pdcch_top.toml --only lock,design,bench -j $(JOBS) --out $(SIGNOFF_OUT)/bench_top
	$(SIGNOFF) run signoff/pdcch_part.toml --only lock,design,bench -j $(JOBS) --out $(SIGNOFF_OUT)/bench_part

mutants:
	$(SIGNOFF) run signoff/pdcch_part.toml --only mutants -j $(JOBS) --out $(SIGNOFF_OUT)/mutants_part
	$(SIGNOFF) run signoff/pdcch_top.toml --only mutants -j $(JOBS) --out $(SIGNOFF_OUT)/mutants_top

coverage:
	$(SIGNOFF) run signoff/pdcch_top.toml --only coverage -j $(JOBS) --out $(SIGNOFF_OUT)/coverage_top

# PARTITION THROUGH PLACEMENT
# Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply (check-placed-part), and on a miss of the floorplan and scan targets.
ci-flow: synth-part floorplan-part place-part
	$(MAKE) --no-print-directory check-placed-part check-floorplan

early:
	$(SIGNOFF) run signoff/pdcch_part.toml --early build/flow/pdcch_part/placed.def -j $(JOBS) --out $(SIGNOFF_OUT)/early_part
	$(SIGNOFF) run signoff/pdcch_top.toml --early build/flow/pdcch_top/synth/pdcch_top.v -j $(JOBS) --out $(SIGNOFF_OUT)/early_top

# SIGN-OFF
# Every level from a clean checkout to GDS and its hand-off views, then the sign-off command on the
# partition, beside the project's own checks of the layouts, and on the top, whose levels check reads
# the partition's run. The top's drop with spread partition current needs both runs' power. Each part
# runs even if one before it failed, and any failure fails the target.
signoff: layouts handoff
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	$(MAKE) --no-print-directory -k signoff-checks > $(SIGNOFF_OUT)/checks.log 2>&1 & checks=$$!; \
	$(SIGNOFF) run signoff/pdcch_part.toml -j $(JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/pdcch_top.toml -j $(JOBS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$checks || status=1; \
	cat $(SIGNOFF_OUT)/checks.log; \
	$(MAKE) --no-print-directory ir-top || status=1; \
	exit $$status

signoff-checks: bump-check x-check-netlist slvt-check scan-check scan-check-top mbist-netlist mbist-guide-netlist \
                mbist-power flat-timing clock-report

# CONTINUOUS INTEGRATION
test: check-model bench mutants x-check ci-flow equiv-part slvt-check scan-check synth-top early

clean:
	rm -rf build/flow build/signoff
