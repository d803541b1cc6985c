PATCH_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_RTL_PATCHED ?= $(TOP_RTL)

# FUNCTIONAL PATCH OF THE ROUTED TOP
# The changed RTL is synthesized on its own. The registers and macro inputs whose logic differs from the
# layout's synthesis get the new netlist's cones in a copy of the routed top (flow variant 'patch'),
# which then takes the normal ECO and finishing stages. The variant's results replace nothing of the
# base layout.
PATCH_SYNTH   = $(FLOW_OUT)/pdcch_top/synth_patch
PATCH_NETLIST = $(PATCH_SYNTH)/pdcch_top.v
PATCH_PLAN    = $(PATCH_SYNTH)/patch.tcl
PATCH_RESULTS = $(FLOW_OUT)/pdcch_top/results/asap7/pdcch_top/patch
PATCH_REPORTS = $(FLOW_OUT)/pdcch_top/reports/asap7/pdcch_top/patch
PATCH_LIBS    = $(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SIMPLE,\
                  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_2*.lib.gz)))
PATCH_PART_LEF ?= $(PART_VIEWS)/pdcch_part.lef
PATCH_LEFS    = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                $(PATCH_PART_LEF)
STEPS_patch       = run RUN_SCRIPT=$(PATCH_DIR)/patch.tcl RUN_LOG_NAME_STEM=5_5_patch FLOW_VARIANT=patch \
                    PATCH_PLAN=$(PATCH_PLAN)
STEPS_patch_eco   = $(STEPS_eco) FLOW_VARIANT=patch
STEPS_patch_final = $(STEPS_final) FLOW_VARIANT=patch

.PHONY: synth-patch patch-top final-patch views-patch
synth-patch: $(call stamp,pdcch_top,synth_patch.done)
patch-top: $(call stamp,pdcch_top,patch.done)
final-patch: $(call stamp,pdcch_top,patch_final.done)
views-patch: $(call stamp,pdcch_top,patch_views.done)

$(eval $(call hash_rule,pdcch_top,synth_patch,,$(TOP_RTL_PATCHED) $(PROJECT_DIR)/constraints/pdcch_top/func.sdc \
    $(PROJECT_DIR)/tools/synth.tcl $(call stamp,pdcch_part,early_views.hash)))
$(eval $(call hash_rule,pdcch_top,patch,eco,$(PATCH_DIR)/patch.tcl $(PATCH_DIR)/patch_cones.py \
    $(call stamp,pdcch_top,synth_patch.hash)))
$(eval $(call hash_rule,pdcch_top,patch_eco,patch,$(COMMON)/eco.tcl $(wildcard $(PROJECT_DIR)/flow/pdcch_top/final_*.tcl),ECO))
$(eval $(call hash_rule,pdcch_top,patch_final,patch_eco,$(COMMON)/final_report.tcl $(COMMON)/stage_report.tcl \
    $(wildcard $(PROJECT_DIR)/flow/pdcch_top/final_*.tcl),FINISH))
$(eval $(call hash_rule,pdcch_top,patch_views,patch_final,$(COMMON)/views.tcl $(PROJECT_DIR)/constraints/pdcch_top/func.sdc \
    $(call stamp,pdcch_part,views.hash)))

$(call stamp,pdcch_top,synth_patch.done): $(call stamp,pdcch_top,synth_patch.hash) $(call stamp,pdcch_part,early_views.done)
	$(call synthesize,pdcch_top,$(TOP_RTL_PATCHED),$(PART_EARLY_VIEWS)/pdcch_part_slow.lib,synth_patch)
	touch $@

# The plan of the patch, from both syntheses; CI makes it with the placed partition's abstract.
.PHONY: patch-plan
patch-plan: $(call stamp,pdcch_top,synth.done) $(call stamp,pdcch_top,synth_patch.done)
	python3 $(PATCH_DIR)/patch_cones.py --before $(TOP_NETLIST) --after $(PATCH_NETLIST) \
	  $(addprefix --lef ,$(PATCH_LEFS)) $(addprefix --liberty ,$(PATCH_LIBS)) --out $(PATCH_PLAN) \
	  > $(PATCH_SYNTH)/plan.log || (cat $(PATCH_SYNTH)/plan.log; false)
	grep -v "^patch: changed" $(PATCH_SYNTH)/plan.log

# The patch starts from the routed top after its ECO stage, with its constraints.
$(call stamp,pdcch_top,patch.done): $(call stamp,pdcch_top,patch.hash) $(call stamp,pdcch_top,eco.done) \
                                    $(call stamp,pdcch_top,synth_patch.done)
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile patch-plan
	rm -rf $(PATCH_RESULTS) $(PATCH_REPORTS) && mkdir -p $(PATCH_RESULTS)
	cp $(call results,pdcch_top)/5_route.odb $(call results,pdcch_top)/*.sdc $(PATCH_RESULTS)/
	$(call run_steps,pdcch_top,patch)
	grep "^patch: " $(FLOW_OUT)/pdcch_top/patch.log
	touch $@

$(call stamp,pdcch_top,patch_eco.done): $(call stamp,pdcch_top,patch_eco.hash) $(call stamp,pdcch_top,patch.done)
	$(call run_steps,pdcch_top,patch_eco)
	grep "^eco: " $(FLOW_OUT)/pdcch_top/patch_eco.log
	cat $(PATCH_REPORTS)/5_4_eco.changes.txt
	touch $@

# The patched top's sign-off names every cell that the patch and ECO stages changed (scripts/patch_frozen.py);
# the patch's own sign-off configuration includes the list, which is committed with it and must be this
# build's.
PATCH_FROZEN = $(PROJECT_DIR)/signoff/pdcch_top_patch.frozen.toml
patch_frozen = python3 $(PATCH_DIR)/patch_frozen.py $(PATCH_REPORTS)/5_5_patch.changes.txt \
               $(PATCH_REPORTS)/5_4_eco.changes.txt --start build/flow/pdcch_top/results/asap7/pdcch_top/base/final.def \
               --out $(PATCH_FROZEN)

$(call stamp,pdcch_top,patch_final.done): $(call stamp,pdcch_top,patch_final.hash) $(call stamp,pdcch_top,patch_eco.done)
	$(call run_steps,pdcch_top,patch_final)
	cp $(PATCH_RESULTS)/6_final.def $(PATCH_RESULTS)/final.def
	$(patch_frozen) --check
	touch $@

.PHONY: patch-frozen
patch-frozen:
	$(patch_frozen)

TOP_VIEWS_PATCHED = $(FLOW_OUT)/pdcch_top/views_patch
$(call stamp,pdcch_top,patch_views.done): $(call stamp,pdcch_top,patch_views.hash) $(call stamp,pdcch_top,patch_final.done) \
                                          $(call stamp,pdcch_part,views.done)
	$(call write_views,pdcch_top,$(PATCH_RESULTS)/6_final.odb,$(TOP_VIEWS_PATCHED),$(PATCH_RESULTS)/6_final.spef,$(PART_VIEWS))
	touch $@
