# Layout rules, included by the top-level Makefile.

FLOW_MK_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  ?= $(abspath $(FLOW_MK_DIR)/..)
include $(PROJECT_DIR)/tools/tools.mk

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS ?= 4
FLOW_OUT      = $(PROJECT_DIR)/build/flow
COMMON        = $(PROJECT_DIR)/flow/common

# SOURCES
PART_RTL ?= $(PROJECT_DIR)/rtl/pdcch_pkg.sv $(wildcard $(PROJECT_DIR)/rtl/common/*.sv) \
            $(wildcard $(PROJECT_DIR)/rtl/part/*.sv)
TOP_RTL  ?= $(PROJECT_DIR)/rtl/pdcch_pkg.sv $(wildcard $(PROJECT_DIR)/rtl/common/*.sv) \
            $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The platform's list is replaced on the command line, since its config.mk sets it outright. Its weak
# cells stay barred, but not the HB delay cells, which hold repair needs (one for three or four buffers).
FLOW_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* NAND*xp*_ASAP7* \
                NOR*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
# At the top the delay cells drove long spine wires over the slow corner's 320 ps slew limit.
dont_use = $(FLOW_DONT_USE) $(if $(filter pdcch_top,$(1)),HB*xp*_ASAP7*)

# $(call orfs,LEVEL,TARGETS)
orfs = $(MAKE) --no-print-directory -C $(FLOW_OUT)/$(1) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk WORK_HOME=$(FLOW_OUT)/$(1) \
       FLOW_HOME=$(FLOW_HOME) PROJECT_DIR=$(PROJECT_DIR) NUM_CORES=$(FLOW_THREADS) \
       DONT_USE_CELLS="$(call dont_use,$(1))" $(if $(filter pdcch_top,$(1)),PART_VIEWS=$(TOP_PART_VIEWS)) $(2)
results = $(FLOW_OUT)/$(1)/results/asap7/$(1)/base
reports = $(FLOW_OUT)/$(1)/reports/asap7/$(1)/base
logs    = $(FLOW_OUT)/$(1)/logs/asap7/$(1)/base

# STAGE STAMPS
# A stage runs again only when the content of its inputs changes. Its hash file holds a hash of the
# hash file before it, of the settings in its own sections of config.mk (comments aside), of its
# scripts and constraints, and of the barred cells. The file is rewritten only when that hash changes,
# so make's times follow content. The done file is touched when the stage has finished. Hash files are
# made before the files that hash them.
# $(call hash_rule,LEVEL,STAGE,PREVIOUS STAGE,FILES,CONFIG HEADINGS)
define hash_rule
$(FLOW_OUT)/$(1)/stamps/$(2).hash: FORCE $(if $(3),$(FLOW_OUT)/$(1)/stamps/$(3).hash) $(filter %.hash,$(4))
	@mkdir -p $$(dir $$@)
	@{ echo '$(call dont_use,$(1))'; $(if $(3),cat $(FLOW_OUT)/$(1)/stamps/$(3).hash;) \
	   $(if $(4),for file in $(sort $(4)); do echo "$$$$file"; cat "$$$$file"; done;) \
	   $(if $(5),awk '/^# [A-Z0-9 ]+$$$$/ { on = ($$$$0 ~ /^# ($(strip $(5)))$$$$/) } on && !/^#/' $(PROJECT_DIR)/flow/$(1)/config.mk;) \
	 } | sha256sum | cut -c1-64 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi
endef
stamp = $(FLOW_OUT)/$(1)/stamps/$(2)
.PHONY: FORCE
FORCE:

# SYNTHESIS
# $(call synthesize,LEVEL,RTL,MACRO LIBS[,FOLDER])
define synthesize
	mkdir -p $(FLOW_OUT)/$(1)/$(or $(4),synth)
	cd $(FLOW_OUT)/$(1)/$(or $(4),synth) && \
	SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(PROJECT_DIR)/constraints/$(1)/func.sdc \
	SYNTH_NETLIST=$(FLOW_OUT)/$(1)/$(or $(4),synth)/$(1).v SYNTH_THREADS=$(FLOW_THREADS) SYNTH_MACRO_LIBS="$(3)" \
	PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH_CMD) > synth.log 2>&1 || (tail -30 synth.log; false)
	grep -E "FLOW-04|^cells|^area|^registers|^thresholds" $(FLOW_OUT)/$(1)/$(or $(4),synth)/synth.log
endef

# FLOORPLAN
# The netlist goes in as the flow's synthesis result.
define floorplan
	rm -rf $(FLOW_OUT)/$(1)/results $(FLOW_OUT)/$(1)/logs $(FLOW_OUT)/$(1)/reports
	mkdir -p $(call results,$(1))
	cp $(FLOW_OUT)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v
	cp $(PROJECT_DIR)/flow/$(1)/flow.sdc $(call results,$(1))/1_2_yosys.sdc
	$(call orfs,$(1),do-1_synth do-floorplan) > $(FLOW_OUT)/$(1)/floorplan.log 2>&1 || \
	  { tail -40 $(FLOW_OUT)/$(1)/floorplan.log; exit 1; }
	grep -h "^floorplan:\|^scan:" $(FLOW_OUT)/$(1)/floorplan.log || true
endef

# Steps of the stock flow in each stage.
STEPS_place = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp \
              do-3_place do-3_place.sdc
STEPS_cts   = do-4_1_cts do-4_cts
STEPS_grt   = do-5_1_grt
STEPS_route = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
STEPS_eco   = run RUN_SCRIPT=$(COMMON)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
STEPS_final = do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# $(call stage_rules,LEVEL,SUFFIX)
# Targets STAGE-SUFFIX for the stages after the floorplan; each writes its figures and runtime.
define stage_rules
$(call hash_rule,$(1),place,floorplan,$(COMMON)/global_place.tcl $(COMMON)/scan_stitch.tcl \
    $(COMMON)/spares.tcl $(COMMON)/detail_place.tcl $(COMMON)/stage_report.tcl \
    $(wildcard $(PROJECT_DIR)/flow/$(1)/global_place.tcl $(PROJECT_DIR)/flow/$(1)/scan_stitch.tcl),PLACEMENT)
$(call hash_rule,$(1),cts,place,$(COMMON)/cts_pre.tcl $(COMMON)/cts_post.tcl $(COMMON)/stage_report.tcl \
    $(PROJECT_DIR)/tools/tools.mk,CLOCK TREE)
$(call hash_rule,$(1),grt,cts,$(COMMON)/global_route.tcl $(COMMON)/stage_report.tcl,GLOBAL ROUTE)
$(call hash_rule,$(1),route,grt,$(COMMON)/detail_route.tcl $(COMMON)/stage_report.tcl,DETAILED ROUTE)
$(call hash_rule,$(1),eco,route,$(COMMON)/eco.tcl $(wildcard $(PROJECT_DIR)/flow/$(1)/final_*.tcl),ECO)
$(call hash_rule,$(1),final,eco,$(COMMON)/final_report.tcl $(COMMON)/stage_report.tcl \
    $(wildcard $(PROJECT_DIR)/flow/$(1)/final_*.tcl),FINISH)

.PHONY: place-$(2) cts-$(2) grt-$(2) route-$(2) eco-$(2) final-$(2)
place-$(2): $(call stamp,$(1),place.done)
cts-$(2): $(call stamp,$(1),cts.done)
grt-$(2): $(call stamp,$(1),grt.done)
route-$(2): $(call stamp,$(1),route.done)
eco-$(2): $(call stamp,$(1),eco.done)
final-$(2): $(call stamp,$(1),final.done)

$(call stamp,$(1),place.done): $(call stamp,$(1),place.hash) $(call stamp,$(1),floorplan.done)
	$$(call run_steps,$(1),place)
	cp $(call results,$(1))/3_5_place_dp.def $(FLOW_OUT)/$(1)/placed.def
	touch $$@

$(call stamp,$(1),cts.done): $(call stamp,$(1),cts.hash) $(call stamp,$(1),place.done)
	$$(call run_steps,$(1),cts)
	touch $$@

$(call stamp,$(1),grt.done): $(call stamp,$(1),grt.hash) $(call stamp,$(1),cts.done)
	$$(call run_steps,$(1),grt)
	touch $$@

$(call stamp,$(1),route.done): $(call stamp,$(1),route.hash) $(call stamp,$(1),grt.done)
	$$(call run_steps,$(1),route)
	cp $(call results,$(1))/5_route.odb $(FLOW_OUT)/$(1)/routed.odb
	touch $$@

# The ECO starts from the routed database each time and writes its result as the route's.
$(call stamp,$(1),eco.done): $(call stamp,$(1),eco.hash) $(call stamp,$(1),route.done)
	cp $(FLOW_OUT)/$(1)/routed.odb $(call results,$(1))/5_route.odb
	$$(call run_steps,$(1),eco)
	grep "^eco: " $(FLOW_OUT)/$(1)/eco.log
	cat $(call reports,$(1))/5_4_eco.changes.txt
	touch $$@

$(call stamp,$(1),final.done): $(call stamp,$(1),final.hash) $(call stamp,$(1),eco.done)
	$$(call run_steps,$(1),final)
	cp $(call results,$(1))/6_final.def $(call results,$(1))/final.def
	touch $$@
endef

# $(call run_steps,LEVEL,STAGE): the stage's steps; then its runtime, figures, routing overflow and
# router violations
define run_steps
	rm -f $(call stamp,$(1),$(2).done)
	start=$$(date +%s); \
	$(call orfs,$(1),$(STEPS_$(2))) > $(FLOW_OUT)/$(1)/$(2).log 2>&1 || { tail -40 $(FLOW_OUT)/$(1)/$(2).log; exit 1; }; \
	echo "$(1) $(2) runtime_s $$(( $$(date +%s) - start ))" > $(FLOW_OUT)/$(1)/$(2).runtime
	cat $(FLOW_OUT)/$(1)/$(2).runtime $(call reports,$(1))/*.figures.txt 2>/dev/null || true
	grep -h "GRT-9010\|GRT-9011\|Number of violations" $(FLOW_OUT)/$(1)/$(2).log | tail -2 || true
endef

# PARTITION
PART_NETLIST = $(FLOW_OUT)/pdcch_part/synth/pdcch_part.v
PART_PLACED  = $(FLOW_OUT)/pdcch_part/placed.def
PART_VIEWS   = $(FLOW_OUT)/pdcch_part/views
PART_EARLY_VIEWS = $(FLOW_OUT)/pdcch_part/views_placed

.PHONY: synth-part floorplan-part views-part early-views-part
synth-part: $(call stamp,pdcch_part,synth.done)
floorplan-part: $(call stamp,pdcch_part,floorplan.done)
views-part: $(call stamp,pdcch_part,views.done)
early-views-part: $(call stamp,pdcch_part,early_views.done)

$(eval $(call hash_rule,pdcch_part,synth,,$(PART_RTL) $(PROJECT_DIR)/constraints/pdcch_part/func.sdc \
    $(PROJECT_DIR)/tools/synth.tcl))
$(eval $(call hash_rule,pdcch_part,floorplan,synth,$(COMMON)/dont_use.tcl $(COMMON)/scan_swap.tcl \
    $(PROJECT_DIR)/tools/hooks/pnr_settings.tcl $(PROJECT_DIR)/constraints/pdcch_part/func.sdc \
    $(addprefix $(PROJECT_DIR)/flow/pdcch_part/,flow.sdc floorplan.tcl macro_place.tcl pdn.tcl), \
    DESIGN|SYNTHESIS|LIBRARIES|FLOORPLAN|SCAN))
$(eval $(call stage_rules,pdcch_part,part))
$(eval $(call hash_rule,pdcch_part,views,final,$(COMMON)/views.tcl \
    $(PROJECT_DIR)/constraints/pdcch_part/func.sdc))
$(eval $(call hash_rule,pdcch_part,early_views,place,$(COMMON)/views.tcl \
    $(PROJECT_DIR)/constraints/pdcch_part/func.sdc))

$(call stamp,pdcch_part,synth.done): $(call stamp,pdcch_part,synth.hash)
	$(call synthesize,pdcch_part,$(PART_RTL),$(MACRO_LIBS))
	touch $@

$(call stamp,pdcch_part,floorplan.done): $(call stamp,pdcch_part,floorplan.hash) $(call stamp,pdcch_part,synth.done)
	$(call floorplan,pdcch_part)
	touch $@

# Timing views, one corner a session, from constraints without their driving cells, which the timing
# model would count into every arc. The routed partition gives the views of record; the placed one
# gives early views, which are enough for the top's synthesis.
# $(call write_views,LEVEL,DATABASE,FOLDER,PARASITICS,BLOCK VIEWS)
define write_views
	rm -rf $(3) && mkdir -p $(3)
	grep -v set_driving_cell $(PROJECT_DIR)/constraints/$(1)/func.sdc > $(3)/views.sdc
	for corner in slow fast typical; do \
	  (cd $(3) && VIEW_LEVEL=$(1) VIEW_CORNER=$$corner VIEW_SDC=$(3)/views.sdc VIEW_DB=$(2) VIEW_OUT=$(3) \
	   VIEW_PARASITICS=$(4) PLATFORM_DIR=$(PLATFORM_DIR) $(if $(5),VIEW_BLOCK_VIEWS=$(5)) \
	   $(PNR_CMD) $(COMMON)/views.tcl > view_$$corner.log 2>&1) || exit 1; \
	done
endef

$(call stamp,pdcch_part,views.done): $(call stamp,pdcch_part,views.hash) $(call stamp,pdcch_part,final.done)
	$(call write_views,pdcch_part,$(call results,pdcch_part)/6_final.odb,$(PART_VIEWS),$(call results,pdcch_part)/6_final.spef)
	touch $@

$(call stamp,pdcch_part,early_views.done): $(call stamp,pdcch_part,early_views.hash) $(call stamp,pdcch_part,place.done)
	$(call write_views,pdcch_part,$(call results,pdcch_part)/3_place.odb,$(PART_EARLY_VIEWS),placement)
	touch $@

# TOP
# The partitions are hardened blocks: the top's synthesis reads the early views, and the layout from
# the floorplan on reads the views of the routed partition. PART_VIEW_SET=views_placed starts the
# top's layout on the early views instead.
TOP_NETLIST = $(FLOW_OUT)/pdcch_top/synth/pdcch_top.v
TOP_PLACED  = $(FLOW_OUT)/pdcch_top/placed.def
PART_VIEW_SET  ?= views
TOP_PART_VIEWS  = $(FLOW_OUT)/pdcch_part/$(PART_VIEW_SET)
PART_VIEW_STAMP = $(if $(filter views_placed,$(PART_VIEW_SET)),early_views,views)

.PHONY: synth-top floorplan-top
synth-top: $(call stamp,pdcch_top,synth.done)
floorplan-top: $(call stamp,pdcch_top,floorplan.done)

$(eval $(call hash_rule,pdcch_top,synth,,$(TOP_RTL) $(PROJECT_DIR)/constraints/pdcch_top/func.sdc \
    $(PROJECT_DIR)/tools/synth.tcl $(call stamp,pdcch_part,early_views.hash)))
$(eval $(call hash_rule,pdcch_top,floorplan,synth,$(COMMON)/dont_use.tcl $(COMMON)/scan_swap.tcl \
    $(PROJECT_DIR)/tools/hooks/pnr_settings.tcl $(PROJECT_DIR)/constraints/pdcch_top/func.sdc \
    $(call stamp,pdcch_part,$(PART_VIEW_STAMP).hash) \
    $(addprefix $(PROJECT_DIR)/flow/pdcch_top/,flow.sdc floorplan.tcl macro_place.tcl pdn.tcl), \
    DESIGN|SYNTHESIS|LIBRARIES|FLOORPLAN|SCAN))
$(eval $(call stage_rules,pdcch_top,top))
$(eval $(call hash_rule,pdcch_top,views,final,$(COMMON)/views.tcl $(PROJECT_DIR)/constraints/pdcch_top/func.sdc \
    $(call stamp,pdcch_part,views.hash)))

TOP_VIEWS = $(FLOW_OUT)/pdcch_top/views
.PHONY: views-top
views-top: $(call stamp,pdcch_top,views.done)

$(call stamp,pdcch_top,views.done): $(call stamp,pdcch_top,views.hash) $(call stamp,pdcch_top,final.done) \
                                    $(call stamp,pdcch_part,views.done)
	$(call write_views,pdcch_top,$(call results,pdcch_top)/6_final.odb,$(TOP_VIEWS),$(call results,pdcch_top)/6_final.spef,$(PART_VIEWS))
	touch $@

$(call stamp,pdcch_top,synth.done): $(call stamp,pdcch_top,synth.hash) $(call stamp,pdcch_part,early_views.done)
	$(call synthesize,pdcch_top,$(TOP_RTL),$(PART_EARLY_VIEWS)/pdcch_part_slow.lib)
	touch $@

$(call stamp,pdcch_top,floorplan.done): $(call stamp,pdcch_top,floorplan.hash) $(call stamp,pdcch_top,synth.done) \
                                        $(call stamp,pdcch_part,$(PART_VIEW_STAMP).done)
	$(call floorplan,pdcch_top)
	touch $@

# SIGN-OFF INPUTS AND HAND-OFF
# Every level from a clean checkout to its GDS and final DEF, the partition's views included. The
# hand-off folder holds each level's GDS, abstract LEF with its keep-outs, Liberty for each corner,
# netlist, SPEF and the constraints of every mode.
.PHONY: layouts handoff
layouts: final-part views-part final-top views-top

HANDOFF = $(PROJECT_DIR)/build/handoff
# $(call handoff_level,LEVEL,VIEWS,RESULTS)
define handoff_level
	rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)/constraints
	cp $(3)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(3)/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(3)/6_final.spef $(HANDOFF)/$(1)/$(1).spef
	cp $(2)/$(1).lef $(2)/$(1).keepout $(2)/$(1)_slow.lib $(2)/$(1)_fast.lib $(2)/$(1)_typical.lib $(HANDOFF)/$(1)/
endef

# The constraints of each mode are written to stand alone (scripts/handoff.mk), then every view is read
# back in a plain session and the partition's abstract is checked for its keep-out.
handoff: views-part views-top
	$(call handoff_level,pdcch_part,$(PART_VIEWS),$(call results,pdcch_part))
	$(call handoff_level,pdcch_top,$(TOP_VIEWS),$(call results,pdcch_top))
	$(MAKE) --no-print-directory -j3 handoff-sdc HANDOFF_DIR=$(HANDOFF)
	$(MAKE) --no-print-directory -j3 check-handoff check-keepout HANDOFF_DIR=$(HANDOFF)
	cd $(HANDOFF) && find . -type f | sort | xargs sha256sum > MANIFEST.sha256
	@echo "hand-off views in $(HANDOFF)"

# PICTURES
# $(call picture,LEVEL,DEF,NAME)
PICTURES = $(PROJECT_DIR)/runs/pictures
define picture
	mkdir -p $(PICTURES) && cd $(FLOW_OUT)/$(1) && PICTURE_DEF=$(2) PICTURE_PNG=$(PICTURES)/$(3).png PLATFORM_DIR=$(PLATFORM_DIR) \
	  PICTURE_WIDTH=$(or $(PICTURE_WIDTH_$(3)),800) \
	  PICTURE_LEFS="$(if $(filter pdcch_top,$(1)),$(TOP_PART_VIEWS)/pdcch_part.lef)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(COMMON)/picture.tcl > picture_$(3).log 2>&1 || (tail -5 picture_$(3).log; false)
endef
# $(call spare_map,LEVEL,VIEWS,WIDTH,LEFS): macros, cells, keep-outs and spares of the routed level
CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
define spare_map
	python3 $(PROJECT_DIR)/scripts/spare_map.py $(call results,$(1))/final.def --keepout $(2)/$(1).keepout \
	  $(addprefix --lef ,$(CELL_LEFS) $(4)) --width $(3) --out $(PICTURES)/$(1)_spares.png
endef
# The placed picture always, the routed one and the map of spares and keep-outs once the level is
# routed. The top's routed picture heads the README, so it is kept small.
PICTURE_WIDTH_pdcch_top_routed = 640
.PHONY: pictures-part pictures-top
pictures-part:
	$(call picture,pdcch_part,$(PART_PLACED),pdcch_part_placed)
	if [ -f $(call results,pdcch_part)/final.def ]; then \
	  $(call picture,pdcch_part,$(call results,pdcch_part)/final.def,pdcch_part_routed) && \
	  $(call spare_map,pdcch_part,$(PART_VIEWS),900,$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef); fi
pictures-top:
	$(call picture,pdcch_top,$(TOP_PLACED),pdcch_top_placed)
	if [ -f $(call results,pdcch_top)/final.def ]; then \
	  $(call picture,pdcch_top,$(call results,pdcch_top)/final.def,pdcch_top_routed) && \
	  $(call spare_map,pdcch_top,$(TOP_VIEWS),1400,$(PART_VIEWS)/pdcch_part.lef); fi

# CHECKS
# The partition always; the top once it is placed. The floorplan targets hold at global placement,
# before repairs add cells.
.PHONY: check-floorplan
check-floorplan: place-part
	cd $(FLOW_OUT) && CHECK_LEVEL=pdcch_part CHECK_DEF=$(call results,pdcch_part)/3_3_place_gp.def PROJECT_DIR=$(PROJECT_DIR) \
	$(PNR_CMD) $(PROJECT_DIR)/scripts/check_floorplan.tcl > check_part.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|INFO)|check_floorplan" check_part.log; exit $$status
	if [ -f $(call results,pdcch_top)/3_3_place_gp.def ]; then \
	  cd $(FLOW_OUT) && CHECK_LEVEL=pdcch_top CHECK_DEF=$(call results,pdcch_top)/3_3_place_gp.def \
	  CHECK_PART_LEF=$(TOP_PART_VIEWS)/pdcch_part.lef PROJECT_DIR=$(PROJECT_DIR) \
	  $(PNR_CMD) $(PROJECT_DIR)/scripts/check_floorplan.tcl > check_top.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|INFO)|check_floorplan" check_top.log; exit $$status; \
	fi

# Constraints of every mode, macros and supplies of the placed partition. Each mode is read in a
# session of its own. CHECK_PLACED_DEF and CHECK_SDC_DIR point the check at other inputs.
.PHONY: check-placed-part check-placed-bad
PART_MODES        = func shift capture mbist
CHECK_PLACED_DEF ?= $(PART_PLACED)
CHECK_SDC_DIR    ?= $(PROJECT_DIR)/constraints/pdcch_part
CHECK_PLACED_LOG ?= $(FLOW_OUT)/checks/placed
check_placed = CHECK_LEVEL=pdcch_part CHECK_DEF=$(CHECK_PLACED_DEF) PROJECT_DIR=$(PROJECT_DIR) \
               PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_CMD) $(COMMON)/check_placed.tcl

check-placed-part:
	test -f $(CHECK_PLACED_DEF) || (echo "FAIL no placed partition: make place-part"; false)
	mkdir -p $(CHECK_PLACED_LOG)
	status=0; \
	for mode in $(PART_MODES); do \
	  CHECK_MODE=$$mode CHECK_SDC=$(CHECK_SDC_DIR)/$$mode.sdc $(check_placed) > $(CHECK_PLACED_LOG)/$$mode.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)" $(CHECK_PLACED_LOG)/$$mode.log; \
	  grep -q "^check_placed: all passed" $(CHECK_PLACED_LOG)/$$mode.log || status=1; \
	done; \
	CHECK_LAYOUT=1 $(check_placed) > $(CHECK_PLACED_LOG)/layout.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL)" $(CHECK_PLACED_LOG)/layout.log; \
	grep -q "^check_placed: all passed" $(CHECK_PLACED_LOG)/layout.log || status=1; \
	exit $$status

# The same check on broken copies must fail: an SDC with a name that matches nothing and outputs
# without a delay, and a DEF from break_placed.tcl with an overlapping, an off-track, a turned and an
# outside macro, a macro's VDD pin off its net, and VDD's M5 straps removed.
BAD_DIR = $(FLOW_OUT)/checks/bad
check-placed-bad:
	rm -rf $(BAD_DIR) && mkdir -p $(BAD_DIR)/sdc
	for mode in $(PART_MODES); do cp $(PROJECT_DIR)/constraints/pdcch_part/$$mode.sdc $(BAD_DIR)/sdc/; done
	sed -i -e '/set_output_delay .*\$$results_out/d' $(BAD_DIR)/sdc/func.sdc
	echo 'set_false_path -to [get_ports no_such_port]' >> $(BAD_DIR)/sdc/func.sdc
	BREAK_DEF=$(PART_PLACED) BREAK_OUT=$(BAD_DIR)/placed.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_CMD) $(COMMON)/break_placed.tcl > $(BAD_DIR)/break.log 2>&1 || (tail -5 $(BAD_DIR)/break.log; false)
	! $(MAKE) --no-print-directory check-placed-part CHECK_PLACED_DEF=$(BAD_DIR)/placed.def \
	  CHECK_SDC_DIR=$(BAD_DIR)/sdc CHECK_PLACED_LOG=$(BAD_DIR)/logs > $(BAD_DIR)/check.log 2>&1
	grep "^FAIL" $(BAD_DIR)/check.log
	for fault in "func: every name" "func: check_setup" "macros inside" "macros on the" "macros apart" \
	             "macro orientations" "every supply pin" "check_power_grid"; do \
	  grep -q "^FAIL $$fault" $(BAD_DIR)/check.log || { echo "FAIL no failure for: $$fault"; exit 1; }; \
	done
	echo "check-placed-bad: every fault was found"
