# Layout rules, included by the top-level Makefile.

FLOW_MK_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  ?= $(abspath $(FLOW_MK_DIR)/..)
include $(PROJECT_DIR)/tools/tools.mk

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS ?= 4
FLOW_OUT      = $(PROJECT_DIR)/build/flow

# SOURCES
PART_RTL ?= $(PROJECT_DIR)/rtl/pdcch_pkg.sv $(wildcard $(PROJECT_DIR)/rtl/common/*.sv) \
            $(wildcard $(PROJECT_DIR)/rtl/part/*.sv)
TOP_RTL  ?= $(PROJECT_DIR)/rtl/pdcch_pkg.sv $(wildcard $(PROJECT_DIR)/rtl/common/*.sv) \
            $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
FLOW_SCRIPTS = $(wildcard $(PROJECT_DIR)/flow/common/*.tcl) $(PROJECT_DIR)/tools/hooks/pnr_settings.tcl

# The platform's list is replaced on the command line, since its config.mk sets it outright.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# $(call orfs,LEVEL,TARGETS)
orfs = $(MAKE) --no-print-directory -C $(FLOW_OUT)/$(1) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk WORK_HOME=$(FLOW_OUT)/$(1) \
       FLOW_HOME=$(FLOW_HOME) PROJECT_DIR=$(PROJECT_DIR) NUM_CORES=$(FLOW_THREADS) \
       DONT_USE_CELLS="$(FLOW_DONT_USE)" $(2)
results = $(FLOW_OUT)/$(1)/results/asap7/$(1)/base

PART_NETLIST   = $(FLOW_OUT)/pdcch_part/synth/pdcch_part.v
PART_FLOORPLAN = $(call results,pdcch_part)/2_floorplan.def
PART_PLACED    = $(FLOW_OUT)/pdcch_part/placed.def
PART_VIEWS     = $(FLOW_OUT)/pdcch_part/views/pdcch_part_slow.lib
TOP_NETLIST    = $(FLOW_OUT)/pdcch_top/synth/pdcch_top.v
TOP_FLOORPLAN  = $(call results,pdcch_top)/2_floorplan.def
TOP_PLACED     = $(FLOW_OUT)/pdcch_top/placed.def

.PHONY: synth-part floorplan-part place-part views-part synth-top floorplan-top place-top check-floorplan

synth-part: $(PART_NETLIST)
floorplan-part: $(PART_FLOORPLAN)
place-part: $(PART_PLACED)
views-part: $(PART_VIEWS)
synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP_FLOORPLAN)
place-top: $(TOP_PLACED)

# PARTITION
$(PART_NETLIST): $(PART_RTL) $(PROJECT_DIR)/constraints/pdcch_part/func.sdc $(PROJECT_DIR)/tools/synth.tcl
	mkdir -p $(dir $@)
	cd $(dir $@) && \
	SYNTH_TOP=pdcch_part SYNTH_FILES="$(PART_RTL)" SYNTH_SDC=$(PROJECT_DIR)/constraints/pdcch_part/func.sdc \
	SYNTH_NETLIST=$@ SYNTH_THREADS=$(FLOW_THREADS) SYNTH_MACRO_LIBS="$(MACRO_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTH_CMD) > synth.log 2>&1 || (tail -30 synth.log; false)
	grep -E "FLOW-04|^cells|^area|^registers|^thresholds" $(dir $@)synth.log

$(PART_FLOORPLAN): $(PART_NETLIST) $(FLOW_SCRIPTS) $(wildcard $(PROJECT_DIR)/flow/pdcch_part/*) \
                   $(PROJECT_DIR)/constraints/pdcch_part/func.sdc
	rm -rf $(FLOW_OUT)/pdcch_part/results $(FLOW_OUT)/pdcch_part/logs $(FLOW_OUT)/pdcch_part/reports
	mkdir -p $(call results,pdcch_part)
	cp $(PART_NETLIST) $(call results,pdcch_part)/1_2_yosys.v
	cp $(PROJECT_DIR)/flow/pdcch_part/flow.sdc $(call results,pdcch_part)/1_2_yosys.sdc
	$(call orfs,pdcch_part,do-1_synth do-floorplan)
	cd $(call results,pdcch_part) && echo 'read_db 2_floorplan.odb; write_def 2_floorplan.def' > write_def.tcl && \
	$(PNR_CMD) write_def.tcl > write_def.log

$(PART_PLACED): $(PART_FLOORPLAN)
	$(call orfs,pdcch_part,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	cp $(call results,pdcch_part)/3_3_place_gp.def $@
	cat $(FLOW_OUT)/pdcch_part/reports/asap7/pdcch_part/base/3_3_place_gp.slack.txt

# Timing views of the placed partition for the top, one corner a session. The constraints go in
# without their driving cells, which the timing model would count into every arc.
$(PART_VIEWS): $(PART_PLACED) $(PROJECT_DIR)/flow/pdcch_part/views.tcl
	mkdir -p $(dir $@)
	grep -v set_driving_cell $(PROJECT_DIR)/constraints/pdcch_part/func.sdc > $(dir $@)views.sdc
	for corner in slow fast typical; do \
	  (cd $(dir $@) && VIEW_CORNER=$$corner VIEW_SDC=$(dir $@)views.sdc \
	   VIEW_DB=$(call results,pdcch_part)/3_3_place_gp.odb VIEW_OUT=$(dir $@) PLATFORM_DIR=$(PLATFORM_DIR) \
	   $(PNR_CMD) $(PROJECT_DIR)/flow/pdcch_part/views.tcl > view_$$corner.log 2>&1) || exit 1; \
	done

# TOP
# The partitions come in as the placed partition's slow timing view.
$(TOP_NETLIST): $(TOP_RTL) $(PART_VIEWS) $(PROJECT_DIR)/constraints/pdcch_top/func.sdc $(PROJECT_DIR)/tools/synth.tcl
	mkdir -p $(dir $@)
	cd $(dir $@) && \
	SYNTH_TOP=pdcch_top SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(PROJECT_DIR)/constraints/pdcch_top/func.sdc \
	SYNTH_NETLIST=$@ SYNTH_THREADS=$(FLOW_THREADS) SYNTH_MACRO_LIBS="$(PART_VIEWS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTH_CMD) > synth.log 2>&1 || (tail -30 synth.log; false)
	grep -E "FLOW-04|^cells|^area|^registers|^thresholds" $(dir $@)synth.log

$(TOP_FLOORPLAN): $(TOP_NETLIST) $(FLOW_SCRIPTS) $(wildcard $(PROJECT_DIR)/flow/pdcch_top/*) \
                  $(PROJECT_DIR)/constraints/pdcch_top/func.sdc
	rm -rf $(FLOW_OUT)/pdcch_top/results $(FLOW_OUT)/pdcch_top/logs $(FLOW_OUT)/pdcch_top/reports
	mkdir -p $(call results,pdcch_top)
	cp $(TOP_NETLIST) $(call results,pdcch_top)/1_2_yosys.v
	cp $(PROJECT_DIR)/flow/pdcch_top/flow.sdc $(call results,pdcch_top)/1_2_yosys.sdc
	$(call orfs,pdcch_top,do-1_synth do-floorplan)
	cd $(call results,pdcch_top) && echo 'read_db 2_floorplan.odb; write_def 2_floorplan.def' > write_def.tcl && \
	$(PNR_CMD) write_def.tcl > write_def.log

$(TOP_PLACED): $(TOP_FLOORPLAN)
	$(call orfs,pdcch_top,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	cp $(call results,pdcch_top)/3_3_place_gp.def $@
	cat $(FLOW_OUT)/pdcch_top/reports/asap7/pdcch_top/base/3_3_place_gp.slack.txt

# CHECKS
# The partition always; the top once it is placed.
check-floorplan: $(PART_PLACED)
	cd $(FLOW_OUT) && CHECK_LEVEL=pdcch_part CHECK_DEF=$(PART_PLACED) PROJECT_DIR=$(PROJECT_DIR) \
	$(PNR_CMD) $(PROJECT_DIR)/scripts/check_floorplan.tcl > check_part.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|INFO)|check_floorplan" check_part.log; exit $$status
	if [ -f $(TOP_PLACED) ]; then \
	  cd $(FLOW_OUT) && CHECK_LEVEL=pdcch_top CHECK_DEF=$(TOP_PLACED) \
	  CHECK_PART_LEF=$(FLOW_OUT)/pdcch_part/views/pdcch_part.lef PROJECT_DIR=$(PROJECT_DIR) \
	  $(PNR_CMD) $(PROJECT_DIR)/scripts/check_floorplan.tcl > check_top.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|INFO)|check_floorplan" check_top.log; exit $$status; \
	fi
