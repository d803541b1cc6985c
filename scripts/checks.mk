# Project checks that sign-off does not cover, included by the top-level Makefile after flow/flow.mk.

CHECKS_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(CHECKS_DIR)/..)
include $(PROJECT_DIR)/tools/tools.mk

CHECK_OUT  = $(PROJECT_DIR)/build/checks
CHECK_SIM  = $(TOOLS_DIR)/sim_check.sh
CHECK_ENV  = SIM_CMD=$(CHECK_SIM) SIM_EXE=$(SIM_EXE) SIM_THREADS=4 FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow)

# The flow's outputs are read here, never rebuilt: a missing one fails its check.
CHECK_FLOW         = $(PROJECT_DIR)/build/flow
CHECK_PART_NETLIST = $(CHECK_FLOW)/pdcch_part/synth/pdcch_part.v
CHECK_TOP_NETLIST  = $(CHECK_FLOW)/pdcch_top/synth/pdcch_top.v
CHECK_PART_DEF     = $(CHECK_FLOW)/pdcch_part/placed.def
CHECK_PART_DB      = $(CHECK_FLOW)/pdcch_part/results/asap7/pdcch_part/base/3_3_place_gp.odb

.PHONY: x-check x-check-netlist slvt-check scan-check scan-check-top scan-check-top-bad

# UNKNOWNS AFTER RESET
x-check:
	$(CHECK_ENV) python3 $(CHECKS_DIR)/xcheck.py pdcch_part --out $(CHECK_OUT)/xcheck
	$(CHECK_ENV) python3 $(CHECKS_DIR)/xcheck.py pdcch_top --out $(CHECK_OUT)/xcheck

# The netlists come from each level's latest database, or from synthesis before the flow has placed it.
XCHECK_TOP_DB   ?= $(call flow_db,pdcch_top)
XCHECK_PART_DB  ?= $(call flow_db,pdcch_part)
XCHECK_NETLISTS  = $(CHECK_OUT)/xcheck/netlists
XCHECK_TOP_NETLIST  = $(if $(XCHECK_TOP_DB),$(XCHECK_NETLISTS)/pdcch_top.v,$(CHECK_TOP_NETLIST))
XCHECK_PART_NETLIST = $(if $(XCHECK_PART_DB),$(XCHECK_NETLISTS)/pdcch_part.v,$(CHECK_PART_NETLIST))
x-check-netlist:
	@echo "x-check-netlist: $(or $(XCHECK_TOP_DB),$(CHECK_TOP_NETLIST)) and $(or $(XCHECK_PART_DB),$(CHECK_PART_NETLIST))"
	$(if $(XCHECK_TOP_DB),$(call db_netlist,$(XCHECK_TOP_DB),$(XCHECK_TOP_NETLIST),$(XCHECK_NETLISTS)/netlist_top.log))
	$(if $(XCHECK_PART_DB),$(call db_netlist,$(XCHECK_PART_DB),$(XCHECK_PART_NETLIST),$(XCHECK_NETLISTS)/netlist_part.log))
	$(CHECK_ENV) python3 $(CHECKS_DIR)/xcheck.py pdcch_part --netlist $(XCHECK_PART_NETLIST) --out $(CHECK_OUT)/xcheck
	$(CHECK_ENV) python3 $(CHECKS_DIR)/xcheck.py pdcch_top --netlist $(XCHECK_TOP_NETLIST) \
	  --netlist $(XCHECK_PART_NETLIST) --out $(CHECK_OUT)/xcheck

# THRESHOLD MIX
slvt-check:
	python3 $(CHECKS_DIR)/slvt_share.py $(CHECK_PART_NETLIST)
	python3 $(CHECKS_DIR)/slvt_share.py $(CHECK_PART_DEF)

# SCAN SHIFT
scan-check:
	mkdir -p $(CHECK_OUT)/scan
	rm -f $(CHECK_OUT)/scan/pdcch_part_placed.v
	test -f $(CHECK_PART_DB) || (echo "FAIL scan-check: missing $(CHECK_PART_DB)"; false)
	cd $(CHECK_OUT)/scan && NETLIST_DB=$(CHECK_PART_DB) NETLIST_OUT=$(CHECK_OUT)/scan/pdcch_part_placed.v \
	  $(PNR_CMD) $(CHECKS_DIR)/write_netlist.tcl > write_netlist.log 2>&1 || \
	  (tail -5 write_netlist.log; echo "FAIL scan-check: netlist not written"; false)
	$(CHECK_ENV) python3 $(CHECKS_DIR)/scan_check.py $(CHECK_OUT)/scan/pdcch_part_placed.v --out $(CHECK_OUT)/scan

# The top's eight chains and the partitions' 96 through it, with the eight partitions as their netlist,
# from each level's latest database (the final one once routed, with its hold buffers).
SCAN_TOP_OUT  = $(CHECK_OUT)/scan_top
CHECK_TOP_DB ?= $(call flow_db,pdcch_top)
SCAN_PART_DB ?= $(call flow_db,pdcch_part)
scan-check-top:
	test -n "$(CHECK_TOP_DB)" -a -f "$(CHECK_TOP_DB)" || (echo "FAIL scan-check-top: no database of the top"; false)
	test -n "$(SCAN_PART_DB)" -a -f "$(SCAN_PART_DB)" || (echo "FAIL scan-check-top: no database of the partition"; false)
	@echo "scan-check-top: $(CHECK_TOP_DB) and $(SCAN_PART_DB)"
	$(call db_netlist,$(CHECK_TOP_DB),$(SCAN_TOP_OUT)/pdcch_top.v,$(SCAN_TOP_OUT)/netlist_top.log)
	$(call db_netlist,$(SCAN_PART_DB),$(SCAN_TOP_OUT)/pdcch_part.v,$(SCAN_TOP_OUT)/netlist_part.log)
	$(CHECK_ENV) python3 $(CHECKS_DIR)/scan_check.py --level pdcch_top $(SCAN_TOP_OUT)/pdcch_top.v \
	  --part-netlist $(SCAN_TOP_OUT)/pdcch_part.v --out $(SCAN_TOP_OUT)

# The same check on netlists with one fault each (break_scan.tcl) must fail, and on the fault: two
# partition chains crossed at the top's ports and a top flop's scan enable tied low, which only the
# shift shows, a top flop's scan input cut, and two partition flops that exchange scan inputs.
SCAN_BAD_OUT = $(CHECK_OUT)/scan_top_bad
SCAN_FAULTS  = cross:pdcch_top enable:pdcch_top cut:pdcch_top swap:pdcch_part
scan_found   = grep -q "$(2)" $(SCAN_BAD_OUT)/$(1)/check.log || { echo "FAIL scan-check-top-bad: $(1) not found"; exit 1; }
scan-check-top-bad:
	rm -rf $(SCAN_BAD_OUT)
	$(call db_netlist,$(CHECK_TOP_DB),$(SCAN_BAD_OUT)/pdcch_top.v,$(SCAN_BAD_OUT)/netlist_top.log)
	$(call db_netlist,$(SCAN_PART_DB),$(SCAN_BAD_OUT)/pdcch_part.v,$(SCAN_BAD_OUT)/netlist_part.log)
	for fault in $(SCAN_FAULTS); do \
	  name=$${fault%:*}; level=$${fault#*:}; dir=$(SCAN_BAD_OUT)/$$name; \
	  db=$(CHECK_TOP_DB); [ $$level = pdcch_top ] || db=$(SCAN_PART_DB); \
	  mkdir -p $$dir && cp $(SCAN_BAD_OUT)/pdcch_top.v $(SCAN_BAD_OUT)/pdcch_part.v $$dir/; \
	  BREAK_FAULT=$$name BREAK_DB=$$db BREAK_OUT=$$dir/$$level.v $(PNR_CMD) $(CHECKS_DIR)/break_scan.tcl \
	    > $$dir/break.log 2>&1 || { tail -5 $$dir/break.log; exit 1; }; \
	  grep "^break:" $$dir/break.log; \
	  $(CHECK_ENV) python3 $(CHECKS_DIR)/scan_check.py --level pdcch_top $$dir/pdcch_top.v \
	    --part-netlist $$dir/pdcch_part.v --out $$dir > $$dir/check.log 2>&1 && \
	    { echo "FAIL scan-check-top-bad: $$name passed"; exit 1; }; \
	  grep -E "^FAIL|MISMATCH|not come out" $$dir/check.log || true; \
	done
	$(call scan_found,cross,^FAIL scan-check-top: 2 of 104 chains wrong)
	$(call scan_found,cross,^chain 44 (u_part3 chain 0): netlist)
	$(call scan_found,cross,^chain 45 (u_part3 chain 1): netlist)
	$(call scan_found,enable,^FAIL scan-check-top: 1 of 104 chains wrong)
	$(call scan_found,cut,^FAIL scan-check-top: pdcch_top netlist: chain)
	$(call scan_found,swap,^FAIL scan-check-top: .*pdcch_part netlist)
	@echo "scan-check-top-bad: every fault was found"

# LATEST LAYOUT
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

# $(call flow_db,LEVEL): the database of the last stage that the flow has finished, else nothing.
FLOW_STAGES  = final:base/6_final route:base/5_route grt:base/5_1_grt cts:base/4_cts place:base/3_place
flow_db = $(firstword $(foreach stage,$(FLOW_STAGES),$(if $(wildcard $(CHECK_FLOW)/$(1)/stamps/$(word 1,$(subst :, ,$(stage))).done),$(wildcard $(CHECK_FLOW)/$(1)/results/asap7/$(1)/$(word 2,$(subst :, ,$(stage))).odb))))

# $(call db_netlist,DATABASE,NETLIST,LOG)
define db_netlist
	mkdir -p $(dir $(2))
	rm -f $(2)
	NETLIST_DB=$(1) NETLIST_OUT=$(2) $(PNR_CMD) $(CHECKS_DIR)/write_netlist.tcl > $(3) 2>&1 && test -s $(2) || \
	  (tail -5 $(3); echo "FAIL netlist not written from $(1)"; false)
endef

# MBIST ON THE NETLISTS
# Each level's netlist comes from its latest database, or from synthesis before the flow has placed
# it; MBIST_TOP_DB= and MBIST_PART_DB= (empty) take synthesis, and MBIST_*_NETLIST any other file.
# MBIST_TOP_NETLIST=rtl runs the partition netlists under the top's RTL (mbist-netlist-part).
MBIST_OUT         ?= $(CHECK_OUT)/mbist
MBIST_TOP_DB      ?= $(call flow_db,pdcch_top)
MBIST_PART_DB     ?= $(call flow_db,pdcch_part)
MBIST_TOP_NETLIST  ?= $(if $(MBIST_TOP_DB),$(MBIST_OUT)/netlists/pdcch_top.v,$(CHECK_TOP_NETLIST))
MBIST_PART_NETLIST ?= $(if $(MBIST_PART_DB),$(MBIST_OUT)/netlists/pdcch_part.v,$(CHECK_PART_NETLIST))
MBIST_ARGS        ?=

.PHONY: mbist-netlist
mbist-netlist:
	mkdir -p $(MBIST_OUT)
	$(if $(and $(MBIST_TOP_DB),$(filter $(MBIST_OUT)/netlists/%,$(MBIST_TOP_NETLIST))), \
	  $(call db_netlist,$(MBIST_TOP_DB),$(MBIST_TOP_NETLIST),$(MBIST_OUT)/netlist_top.log))
	$(if $(and $(MBIST_PART_DB),$(filter $(MBIST_OUT)/netlists/%,$(MBIST_PART_NETLIST))), \
	  $(call db_netlist,$(MBIST_PART_DB),$(MBIST_PART_NETLIST),$(MBIST_OUT)/netlist_part.log))
	@echo "mbist-netlist: top $(or $(MBIST_TOP_DB),$(MBIST_TOP_NETLIST)), partition $(or $(MBIST_PART_DB),$(MBIST_PART_NETLIST))"
	$(CHECK_ENV) python3 $(CHECKS_DIR)/mbist_netlist.py --top-netlist $(MBIST_TOP_NETLIST) \
	  --part-netlist $(MBIST_PART_NETLIST) --out $(MBIST_OUT) $(MBIST_ARGS)

.PHONY: mbist-netlist-part
mbist-netlist-part:
	$(MAKE) --no-print-directory -f $(CHECKS_DIR)/checks.mk mbist-netlist MBIST_TOP_DB= MBIST_TOP_NETLIST=rtl \
	  MBIST_OUT=$(CHECK_OUT)/mbist_part

# MBIST BY THE GUIDE
# The step tables of doc/mbist.rst through the TAP, with a clean run, two injected faults, the refused
# start and a decode reset during a run, on the RTL and on netlists written from each level's latest
# database.
GUIDE_OUT    ?= $(CHECK_OUT)/mbist_guide
GUIDE_ENV     = $(CHECK_ENV) SIM_THREADS=2
GUIDE_ARGS   ?=
GUIDE_TOP_DB  ?= $(call flow_db,pdcch_top)
GUIDE_PART_DB ?= $(call flow_db,pdcch_part)

.PHONY: mbist-guide mbist-guide-netlist mbist-guide-bad
mbist-guide:
	$(GUIDE_ENV) python3 $(CHECKS_DIR)/mbist_guide.py --out $(GUIDE_OUT)/rtl $(GUIDE_ARGS)

mbist-guide-netlist:
	test -n "$(GUIDE_TOP_DB)" -a -n "$(GUIDE_PART_DB)" || (echo "FAIL mbist-guide-netlist: no database of both levels"; false)
	$(call db_netlist,$(GUIDE_TOP_DB),$(GUIDE_OUT)/netlists/pdcch_top.v,$(GUIDE_OUT)/netlist_top.log)
	$(call db_netlist,$(GUIDE_PART_DB),$(GUIDE_OUT)/netlists/pdcch_part.v,$(GUIDE_OUT)/netlist_part.log)
	@echo "mbist-guide-netlist: $(GUIDE_TOP_DB) and $(GUIDE_PART_DB)"
	$(GUIDE_ENV) python3 $(CHECKS_DIR)/mbist_guide.py --top-netlist $(GUIDE_OUT)/netlists/pdcch_top.v \
	  --part-netlist $(GUIDE_OUT)/netlists/pdcch_part.v --out $(GUIDE_OUT)/netlist $(GUIDE_ARGS)

# Two bad inputs must fail, each for its own reason: the default run's fault in macro 1 of partition 3
# expected in macro 2, and a copy of the guide whose wait is cut to 400 tck, so that its status read
# comes before the run has ended.
# $(call guide_refused,NAME,ARGUMENTS,LINE OF THE BENCH)
define guide_refused
	mkdir -p $(GUIDE_OUT)/$(1)
	$(GUIDE_ENV) python3 $(CHECKS_DIR)/mbist_guide.py $(2) --out $(GUIDE_OUT)/$(1) > $(GUIDE_OUT)/$(1).log 2>&1 && \
	  { cat $(GUIDE_OUT)/$(1).log; echo "FAIL mbist-guide-bad: $(1) passed"; exit 1; } || true
	grep "^FAIL" $(GUIDE_OUT)/$(1).log
	grep -q "$(strip $(3))" $(GUIDE_OUT)/$(1)/sim.log || { echo "FAIL mbist-guide-bad: $(1) failed for another reason"; exit 1; }
endef

mbist-guide-bad:
	mkdir -p $(GUIDE_OUT)/short_wait
	sed 's/^     - 500 tck$$/     - 400 tck/' $(PROJECT_DIR)/doc/mbist.rst > $(GUIDE_OUT)/short_wait/mbist.rst
	grep -q "^     - 400 tck$$" $(GUIDE_OUT)/short_wait/mbist.rst || { echo "FAIL mbist-guide-bad: no wait to cut"; exit 1; }
	$(call guide_refused,wrong_macro,--fault 3.1.42.9.1 --expect 3.2.42,\
	  ^guide: ERROR fault run read partition 3 macro 1 address 42 .*expected partition 3 macro 2 address 42)
	$(call guide_refused,short_wait,--guide $(GUIDE_OUT)/short_wait/mbist.rst,\
	  ^guide: ERROR clean run read MBIST_STATUS 0000[0-9a-f][0-9a-f]. expected 000001)
	@echo "mbist-guide-bad: the wrong macro and the short wait were refused"

# MBIST AGAINST WORKLOAD POWER
# Activity of both runs on the netlists of mbist-netlist, power of the databases they were written from.
POWER_OUT       = $(CHECK_OUT)/power
POWER_PART_LIB ?= $(firstword $(wildcard $(CHECK_FLOW)/pdcch_part/views/pdcch_part_typical.lib \
                    $(CHECK_FLOW)/pdcch_part/views_placed/pdcch_part_typical.lib))
POWER_TOP_SPEF  ?= $(call final_spef,$(MBIST_TOP_DB))
POWER_PART_SPEF ?= $(call final_spef,$(MBIST_PART_DB))
POWER_ARGS      ?=

.PHONY: mbist-power
mbist-power:
	test -n "$(MBIST_TOP_DB)" -a -n "$(MBIST_PART_DB)" || (echo "FAIL mbist-power: no placed database of both levels"; false)
	mkdir -p $(POWER_OUT)/inputs
	cp $(MBIST_TOP_DB) $(POWER_OUT)/inputs/pdcch_top.odb
	cp $(MBIST_PART_DB) $(POWER_OUT)/inputs/pdcch_part.odb
	$(call db_netlist,$(POWER_OUT)/inputs/pdcch_top.odb,$(POWER_OUT)/inputs/pdcch_top.v,$(POWER_OUT)/netlist_top.log)
	$(call db_netlist,$(POWER_OUT)/inputs/pdcch_part.odb,$(POWER_OUT)/inputs/pdcch_part.v,$(POWER_OUT)/netlist_part.log)
	$(CHECK_ENV) PNR_CMD="$(PNR_CMD)" python3 $(CHECKS_DIR)/mbist_power.py \
	  --top-netlist $(POWER_OUT)/inputs/pdcch_top.v --part-netlist $(POWER_OUT)/inputs/pdcch_part.v \
	  --top-db $(POWER_OUT)/inputs/pdcch_top.odb --part-db $(POWER_OUT)/inputs/pdcch_part.odb \
	  --part-lib $(POWER_PART_LIB) --top-spef "$(POWER_TOP_SPEF)" --part-spef "$(POWER_PART_SPEF)" \
	  --out $(POWER_OUT) $(POWER_ARGS)

# REGISTER FILE PORT ACTIVITY
# Accesses and clock edges per clk cycle of each register file port on the RTL, from the bench's
# workload run (whole and decode window) and its MBIST run (first to last cycle with bist_en, and
# the first run alone).
PORT_ACTIVITY_ARGS ?=

.PHONY: port-activity
port-activity:
	$(CHECK_ENV) python3 $(CHECKS_DIR)/port_activity.py --out $(CHECK_OUT)/port_activity $(PORT_ACTIVITY_ARGS)

# CLOCK TREE
# Latency and skew of clk at each level from its latest database with a tree; a database without one
# fails. The top adds the tree inside each partition from the partition's view.
TREE_STAGES = $(filter-out place:%,$(FLOW_STAGES))
tree_db = $(firstword $(foreach stage,$(TREE_STAGES),$(if $(wildcard $(CHECK_FLOW)/$(1)/stamps/$(word 1,$(subst :, ,$(stage))).done),$(wildcard $(CHECK_FLOW)/$(1)/results/asap7/$(1)/$(word 2,$(subst :, ,$(stage))).odb))))
# $(call final_spef,DATABASE): the flow's extracted parasitics beside a final database
final_spef = $(if $(filter %/6_final.odb,$(1)),$(wildcard $(dir $(1))6_final.spef))

CLOCK_OUT        = $(CHECK_OUT)/clock
CLOCK_TOP_DB    ?= $(call tree_db,pdcch_top)
CLOCK_PART_DB   ?= $(call tree_db,pdcch_part)
CLOCK_TOP_SPEF  ?= $(call final_spef,$(CLOCK_TOP_DB))
CLOCK_PART_SPEF ?= $(call final_spef,$(CLOCK_PART_DB))
CLOCK_PART_LIB  ?= $(CHECK_FLOW)/pdcch_part/views/pdcch_part_typical.lib
CLOCK_CORNER    ?= typical
# $(call clock_report,LEVEL,DATABASE,SPEF,VIEW)
define clock_report
	test -f "$(2)" || (echo "FAIL clock-report $(1): no database with a clock tree"; false)
	cp $(2) $(CLOCK_OUT)/$(1).odb
	cd $(CLOCK_OUT) && CLOCK_LEVEL=$(1) CLOCK_DB=$(CLOCK_OUT)/$(1).odb CLOCK_SPEF="$(3)" CLOCK_BLOCK_LIB="$(4)" \
	  CLOCK_SDC=$(PROJECT_DIR)/constraints/$(1)/func.sdc CLOCK_CORNER=$(CLOCK_CORNER) PLATFORM_DIR=$(PLATFORM_DIR) \
	  timeout 900 $(PNR_CMD) $(CHECKS_DIR)/clock_report.tcl > $(1).log 2>&1; \
	  grep -E "^clock_report: [a-z]|^(PASS|FAIL)" $(1).log | grep -v "^clock_report: u_part"; \
	  grep -q "^PASS clock-report $(1)" $(1).log || (echo "FAIL clock-report $(1): see $(CLOCK_OUT)/$(1).log"; false)
endef

.PHONY: clock-report
clock-report:
	mkdir -p $(CLOCK_OUT)
	$(call clock_report,pdcch_part,$(CLOCK_PART_DB),$(CLOCK_PART_SPEF),)
	$(call clock_report,pdcch_top,$(CLOCK_TOP_DB),$(CLOCK_TOP_SPEF),$(CLOCK_PART_LIB))

# FLAT TIMING
# Every mode at the slow and the fast corner, one session each, on netlists written from the latest
# databases and the flow's SPEFs once both levels are final (without them, pin loads only).
FLAT_OUT         = $(CHECK_OUT)/flat
FLAT_TOP_DB     ?= $(call flow_db,pdcch_top)
FLAT_PART_DB    ?= $(call flow_db,pdcch_part)
FLAT_TOP_SPEF   ?= $(call final_spef,$(FLAT_TOP_DB))
FLAT_PART_SPEF  ?= $(call final_spef,$(FLAT_PART_DB))
FLAT_MODES      ?= func shift capture mbist
FLAT_CORNERS    ?= slow fast

.PHONY: flat-timing
flat-timing:
	test -n "$(FLAT_TOP_DB)" -a -n "$(FLAT_PART_DB)" || (echo "FAIL flat-timing: no database of both levels"; false)
	mkdir -p $(FLAT_OUT)
	$(call db_netlist,$(FLAT_TOP_DB),$(FLAT_OUT)/pdcch_top.v,$(FLAT_OUT)/netlist_top.log)
	$(call db_netlist,$(FLAT_PART_DB),$(FLAT_OUT)/pdcch_part.v,$(FLAT_OUT)/netlist_part.log)
	@echo "flat-timing: $(FLAT_TOP_DB) and $(FLAT_PART_DB), SPEF: $(or $(strip $(FLAT_TOP_SPEF) $(FLAT_PART_SPEF)),none)"
	cd $(FLAT_OUT) && status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(PROJECT_DIR)/constraints/pdcch_top/$$mode.sdc \
	    FLAT_TOP_NETLIST=$(FLAT_OUT)/pdcch_top.v FLAT_PART_NETLIST=$(FLAT_OUT)/pdcch_part.v \
	    FLAT_TOP_SPEF="$(FLAT_TOP_SPEF)" FLAT_PART_SPEF="$(FLAT_PART_SPEF)" PLATFORM_DIR=$(PLATFORM_DIR) \
	      timeout 1800 $(PNR_CMD) $(CHECKS_DIR)/flat_timing.tcl > $${mode}_$$corner.log 2>&1; \
	    grep -E "^flat_timing: $$mode $$corner" $${mode}_$$corner.log; \
	    grep -E "^(PASS|FAIL) flat-timing" $${mode}_$$corner.log || echo "FAIL flat-timing $$mode $$corner: no result (see $(FLAT_OUT)/$${mode}_$$corner.log)"; \
	    grep -q "^PASS flat-timing" $${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status

# BUMP SOURCES
# The power source points in the top's configuration against the bump array over the top's final
# layout; bump-sources rewrites them.
BUMP_DEF ?= $(CHECK_FLOW)/pdcch_top/results/asap7/pdcch_top/base/final.def
.PHONY: bump-check bump-sources
bump-check:
	python3 $(CHECKS_DIR)/bump_sources.py $(BUMP_DEF) $(PROJECT_DIR)/signoff/pdcch_top.common.toml --check
bump-sources:
	python3 $(CHECKS_DIR)/bump_sources.py $(BUMP_DEF) $(PROJECT_DIR)/signoff/pdcch_top.common.toml --write

# TOP DROP WITH SPREAD PARTITION CURRENT
# Sign-off's drop analysis takes a hardened block's current at the middle of each supply pin shape, so
# each partition's current enters the top's grid along one column. This check stands in for it: the
# same layout, bumps, powers and limit, with the partition's straps given in pieces of 5.4 um, the M7
# strap pitch, so that the current spreads along them as the partition draws it. ir-top-bad keeps the
# straps whole, which must exceed the limit as sign-off's analysis does.
IR_TOP_DEF    ?= $(CHECK_FLOW)/pdcch_top/results/asap7/pdcch_top/base/final.def
IR_PART_LEF   ?= $(CHECK_FLOW)/pdcch_part/views/pdcch_part.lef
IR_PART_RUN   ?= $(PROJECT_DIR)/build/signoff/pdcch_part/report.json
IR_TOP_RUN    ?= $(PROJECT_DIR)/build/signoff/pdcch_top/report.json
ir_top = PLATFORM_DIR=$(PLATFORM_DIR) python3 $(CHECKS_DIR)/ir_top.py --def $(IR_TOP_DEF) --part-lef $(IR_PART_LEF) \
         --part-report $(IR_PART_RUN) --top-report $(IR_TOP_RUN) --config $(PROJECT_DIR)/signoff/pdcch_top.common.toml

.PHONY: ir-top ir-top-bad
ir-top:
	$(ir_top) --out $(CHECK_OUT)/ir_top

ir-top-bad:
	mkdir -p $(CHECK_OUT)
	$(ir_top) --segment 0 --out $(CHECK_OUT)/ir_top_bad > $(CHECK_OUT)/ir_top_bad.log 2>&1 && \
	  { cat $(CHECK_OUT)/ir_top_bad.log; echo "FAIL ir-top-bad: whole straps passed"; exit 1; } || true
	grep "^FAIL" $(CHECK_OUT)/ir_top_bad.log
	grep -qE "^FAIL ir-top VDD: [0-9.]+ %" $(CHECK_OUT)/ir_top_bad.log && grep -qE "^FAIL ir-top VSS: [0-9.]+ %" $(CHECK_OUT)/ir_top_bad.log
	@echo "ir-top-bad: with whole straps both nets exceed the limit"

# BUFFER PATHS
# A report of the setup margin from the candidate buffers to the branch metric at SS, the paths that
# pass the sensor keep-out's corner. BUFFER_PATHS_RESULTS may name another build's results folder.
BUFFER_PATHS_RESULTS ?= $(CHECK_FLOW)/pdcch_part/results/asap7/pdcch_part/base
.PHONY: buffer-paths
buffer-paths:
	mkdir -p $(CHECK_OUT)/buffer_paths
	cd $(CHECK_OUT)/buffer_paths && BUFFER_PATHS_RESULTS=$(BUFFER_PATHS_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_CMD) $(CHECKS_DIR)/buffer_paths.tcl > buffer_paths.log 2>&1 || { tail -5 buffer_paths.log; exit 1; }
	grep -E "^buffer-paths|MET|VIOL" $(CHECK_OUT)/buffer_paths/buffer_paths.log

# FOOTPRINT
# Outline, ports and their directions, every signal pin's layer and rectangle, the supply pins' shapes
# in the abstract, and the pin order along each edge, of each level against a reference build. Set
# FOOTPRINT_REF to the reference's folder, which holds both final DEFs and part_views/ and top_views/ with
# the abstracts (release 1.1's top is its patched layout).
FOOTPRINT_REF          ?=
FOOTPRINT_REF_PART_DEF ?= $(FOOTPRINT_REF)/pdcch_part.def
FOOTPRINT_REF_TOP_DEF  ?= $(FOOTPRINT_REF)/pdcch_top_patch.def
FOOTPRINT_REF_PART_LEF ?= $(FOOTPRINT_REF)/part_views/pdcch_part.lef
FOOTPRINT_REF_TOP_LEF  ?= $(FOOTPRINT_REF)/top_views/pdcch_top.lef
FOOTPRINT_PART_DEF     ?= $(CHECK_FLOW)/pdcch_part/results/asap7/pdcch_part/base/6_final.def
FOOTPRINT_TOP_DEF      ?= $(CHECK_FLOW)/pdcch_top/results/asap7/pdcch_top/base/6_final.def
FOOTPRINT_PART_LEF     ?= $(CHECK_FLOW)/pdcch_part/views/pdcch_part.lef
FOOTPRINT_TOP_LEF      ?= $(CHECK_FLOW)/pdcch_top/views/pdcch_top.lef
footprint = python3 $(CHECKS_DIR)/footprint.py $(1) --ref-def $(2) --ref-lef $(3) --def $(4) --lef $(5)

.PHONY: footprint footprint-bad
footprint:
	@test -n "$(FOOTPRINT_REF)" || \
	  { echo "FAIL footprint: FOOTPRINT_REF is not set"; exit 1; }
	status=0; \
	$(call footprint,pdcch_part,$(FOOTPRINT_REF_PART_DEF),$(FOOTPRINT_REF_PART_LEF),$(FOOTPRINT_PART_DEF),$(FOOTPRINT_PART_LEF)) || status=1; \
	$(call footprint,pdcch_top,$(FOOTPRINT_REF_TOP_DEF),$(FOOTPRINT_REF_TOP_LEF),$(FOOTPRINT_TOP_DEF),$(FOOTPRINT_TOP_LEF)) || status=1; \
	exit $$status

# The partition against a reference that is its own final DEF with its first signal pin moved east by
# 0.432 um, one and a half pin pitches, past its neighbour, must fail on that pin and on the order.
FOOTPRINT_BAD = $(CHECK_OUT)/footprint_bad
footprint-bad:
	mkdir -p $(FOOTPRINT_BAD)
	awk '/^PINS/ { pins = 1 } pins && /^ *- / { signal = /USE SIGNAL/ } \
	  pins && signal && !moved && /\+ (FIXED|PLACED) \(/ { $$4 = $$4 + 432; moved = 1; print "        " $$0; next } \
	  { print }' $(FOOTPRINT_PART_DEF) > $(FOOTPRINT_BAD)/moved_pin.def
	! $(call footprint,pdcch_part,$(FOOTPRINT_BAD)/moved_pin.def,$(FOOTPRINT_PART_LEF),$(FOOTPRINT_PART_DEF),$(FOOTPRINT_PART_LEF)) \
	  > $(FOOTPRINT_BAD)/check.log
	cat $(FOOTPRINT_BAD)/check.log
	@grep -q "^    DEF pin .* in the reference" $(FOOTPRINT_BAD)/check.log && grep -q "^    order on the south edge" $(FOOTPRINT_BAD)/check.log || \
	  { echo "FAIL footprint-bad: the moved pin was not found"; exit 1; }
	@echo "footprint-bad: the moved pin was found"

# SPARE CELLS
# Spares (instances named spare_*) of each level's final DEF by master and kind, their share of the cells,
# utilization with and without them, and the spares within SPARE_REACH um of the control modules against
# what release 1.1's change of the top would take of each kind (the table in spare_report.py). Fails where
# a kind falls short.
SPARE_CHANGES  ?= $(PROJECT_DIR)/runs/release-1.1-change.txt
SPARE_REACH    ?= 25
SPARE_PART_DEF ?= $(CHECK_FLOW)/pdcch_part/results/asap7/pdcch_part/base/6_final.def
SPARE_TOP_DEF  ?= $(CHECK_FLOW)/pdcch_top/results/asap7/pdcch_top/base/6_final.def
SPARE_PART_LEF ?= $(CHECK_FLOW)/pdcch_part/views/pdcch_part.lef
spare_report = python3 $(CHECKS_DIR)/spare_report.py $(1) $(2) --changes $(SPARE_CHANGES) --reach $(SPARE_REACH)

.PHONY: spare-report
spare-report:
	status=0; \
	$(call spare_report,pdcch_part,$(SPARE_PART_DEF)) || status=1; \
	$(call spare_report,pdcch_top,$(SPARE_TOP_DEF)) --lef $(SPARE_PART_LEF) || status=1; \
	exit $$status

# FLAT DROP OF THE HIERARCHY
# The top's grid and bumps with every partition copy's own grid and cells, placed and mirrored as in
# the top, at 1.25 times the power case against 1.25 x (0.5 + 1.9)% from the two limits files. Cells
# draw their level's power by area, and the register files their part of the partition's power in the
# ratio of their fixed figures. The comparison with the levels' shares reads the partition's run and
# ir-top's analysis logs, so it runs after ir-top (IR_FLAT_LEVELS= leaves it out). ir-flat-bad gives
# the top's M8 to M9 via arrays one cut each, which must exceed the limit.
IR_FLAT_TOP_DEF  ?= $(CHECK_FLOW)/pdcch_top/results/asap7/pdcch_top/base/6_final.def
IR_FLAT_PART_DEF ?= $(CHECK_FLOW)/pdcch_part/results/asap7/pdcch_part/base/6_final.def
IR_FLAT_PART_RUN ?= $(PROJECT_DIR)/build/signoff/pdcch_part/report.json
IR_FLAT_TOP_RUN  ?= $(PROJECT_DIR)/build/signoff/pdcch_top/report.json
IR_FLAT_LEVELS   ?= --part-drop $(IR_FLAT_PART_RUN) --top-drop $(CHECK_OUT)/ir_top/VDD.log $(CHECK_OUT)/ir_top/VSS.log
ir_flat = PLATFORM_DIR=$(PLATFORM_DIR) python3 $(CHECKS_DIR)/ir_flat.py --top-def $(IR_FLAT_TOP_DEF) \
          --part-def $(IR_FLAT_PART_DEF) --part-report $(IR_FLAT_PART_RUN) --top-report $(IR_FLAT_TOP_RUN) \
          --config $(PROJECT_DIR)/signoff/pdcch_top.common.toml

.PHONY: ir-flat ir-flat-bad
ir-flat:
	$(ir_flat) $(IR_FLAT_LEVELS) --out $(CHECK_OUT)/ir_flat

ir-flat-bad:
	mkdir -p $(CHECK_OUT)
	$(ir_flat) --one-cut V8 --out $(CHECK_OUT)/ir_flat_bad > $(CHECK_OUT)/ir_flat_bad.log 2>&1 && \
	  { cat $(CHECK_OUT)/ir_flat_bad.log; echo "FAIL ir-flat-bad: one-cut M8 to M9 vias passed"; exit 1; } || true
	grep "^FAIL" $(CHECK_OUT)/ir_flat_bad.log
	grep -qE "^FAIL ir-flat VDD: [0-9.]+ %" $(CHECK_OUT)/ir_flat_bad.log && grep -qE "^FAIL ir-flat VSS: [0-9.]+ %" $(CHECK_OUT)/ir_flat_bad.log
	@echo "ir-flat-bad: with one-cut M8 to M9 vias both nets exceed the limit"

# PORT CLOCK GATES
# Both register file wrappers on their own, watched at the macro's clock pins: idle ports, every
# access, a March with and without a stuck bit, and scan. port-gates-bad runs the bench on copies of
# the wrappers with one gate miswired, and each copy must fail the checks that its fault breaks.
GATES_OUT     = $(CHECK_OUT)/gate_tests
GATES_MUTANTS = read_open:1 write_shut:2 read_on_write:1,2,3 no_test:4

.PHONY: port-gates port-gates-bad
port-gates:
	$(CHECK_ENV) python3 $(CHECKS_DIR)/port_gates.py --out $(GATES_OUT)

port-gates-bad:
	mkdir -p $(GATES_OUT)
	for mutant in $(GATES_MUTANTS); do \
	  name=$${mutant%:*}; log=$(GATES_OUT)/$$name.log; \
	  $(CHECK_ENV) python3 $(CHECKS_DIR)/port_gates.py --mutant $$name --out $(GATES_OUT) > $$log 2>&1 && \
	    { cat $$log; echo "FAIL port-gates-bad: $$name passed"; exit 1; }; \
	  grep -E "^port-gates:|^(PASS|FAIL) check|^FAIL port-gates" $$log; \
	  for check in $$(echo $${mutant#*:} | tr , ' '); do \
	    grep -q "^FAIL check $$check " $$log || { echo "FAIL port-gates-bad: $$name did not fail check $$check"; exit 1; }; \
	  done; \
	done
	@echo "port-gates-bad: every mutant failed its checks"
