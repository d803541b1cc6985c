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

.PHONY: x-check x-check-netlist slvt-check scan-check

# UNKNOWNS AFTER RESET
x-check:
	$(CHECK_ENV) python3 $(CHECKS_DIR)/xcheck.py pdcch_part --out $(CHECK_OUT)/xcheck
	$(CHECK_ENV) python3 $(CHECKS_DIR)/xcheck.py pdcch_top --out $(CHECK_OUT)/xcheck

x-check-netlist:
	$(CHECK_ENV) python3 $(CHECKS_DIR)/xcheck.py pdcch_part --netlist $(CHECK_PART_NETLIST) --out $(CHECK_OUT)/xcheck
	$(CHECK_ENV) python3 $(CHECKS_DIR)/xcheck.py pdcch_top --netlist $(CHECK_TOP_NETLIST) \
	  --netlist $(CHECK_PART_NETLIST) --out $(CHECK_OUT)/xcheck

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
