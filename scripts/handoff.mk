# Hand-off constraints and the checks of the hand-off folder, included by the top-level Makefile.

HANDOFF_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR    ?= $(abspath $(HANDOFF_MK_DIR)/..)
PLATFORM_DIR   ?= /opt/orfs/flow/platforms/asap7

HANDOFF_DIR      ?= $(PROJECT_DIR)/build/handoff
HANDOFF_LOG      ?= $(PROJECT_DIR)/build/handoff_check
HANDOFF_LEVELS    = pdcch_part pdcch_top
HANDOFF_MODES     = func shift capture mbist
HANDOFF_OPENROAD ?= openroad -no_init -threads 1 -exit

.PHONY: handoff-sdc check-handoff check-handoff-bad check-keepout check-keepout-bad

# CONSTRAINTS
# The committed constraints source the sign-off command's budget file for their port budgets. Each level and mode is
# resolved on the hand-off netlist and SPEF in a session of its own, and the result replaces the copy
# in the hand-off folder. make -j3 runs three sessions at once.
HANDOFF_SDC_TARGETS = $(foreach level,$(HANDOFF_LEVELS),$(addprefix handoff-sdc-$(level)-,$(HANDOFF_MODES)))
.PHONY: $(HANDOFF_SDC_TARGETS)
handoff-sdc: $(HANDOFF_SDC_TARGETS)

$(HANDOFF_SDC_TARGETS): handoff-sdc-%:
	@mkdir -p $(HANDOFF_LOG)
	@test -f $(HANDOFF_DIR)/$(firstword $(subst -, ,$*))/$(firstword $(subst -, ,$*)).v || \
	  { echo "FAIL handoff-sdc: no hand-off views in $(HANDOFF_DIR)"; exit 1; }
	HANDOFF_LEVEL=$(firstword $(subst -, ,$*)) HANDOFF_MODE=$(lastword $(subst -, ,$*)) HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_SDC=$(PROJECT_DIR)/constraints/$(firstword $(subst -, ,$*))/$(lastword $(subst -, ,$*)).sdc \
	  HANDOFF_OUT=$(HANDOFF_DIR)/$(firstword $(subst -, ,$*))/constraints/$(lastword $(subst -, ,$*)).sdc \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(HANDOFF_OPENROAD) $(HANDOFF_MK_DIR)/handoff_sdc.tcl \
	  > $(HANDOFF_LOG)/sdc_$*.log 2>&1 || { grep -E "^(FAIL|missing|extra|Error)" $(HANDOFF_LOG)/sdc_$*.log; exit 1; }
	@grep "^handoff_sdc" $(HANDOFF_LOG)/sdc_$*.log

# The comparison in handoff_sdc.tcl must fail on a written file whose first port delay with a
# reference pin has lost it.
HANDOFF_SDC_BAD = $(HANDOFF_LOG)/bad/sdc_compare
.PHONY: handoff-sdc-bad
handoff-sdc-bad:
	rm -rf $(HANDOFF_SDC_BAD) && mkdir -p $(HANDOFF_SDC_BAD)
	sed '0,/ -reference_pin \[get_pins {[^}]*}\]/s///' $(HANDOFF_DIR)/pdcch_part/constraints/func.sdc > $(HANDOFF_SDC_BAD)/func.sdc
	! HANDOFF_LEVEL=pdcch_part HANDOFF_MODE=func HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(PROJECT_DIR)/constraints/pdcch_part/func.sdc \
	  HANDOFF_COMPARE=$(HANDOFF_SDC_BAD)/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) $(HANDOFF_OPENROAD) \
	  $(HANDOFF_MK_DIR)/handoff_sdc.tcl > $(HANDOFF_SDC_BAD)/compare.log 2>&1
	grep -E "^(missing|extra|FAIL)" $(HANDOFF_SDC_BAD)/compare.log
	@grep -q "^FAIL handoff_sdc pdcch_part func: 2 constraints missing and 2 added" $(HANDOFF_SDC_BAD)/compare.log || \
	  { echo "FAIL handoff-sdc-bad: the lost reference pin was not found"; exit 1; }
	@echo "handoff-sdc-bad: the lost reference pin was found"

# READ-BACK
# Each level's views read in a plain session, one for each mode: LEF, Liberty of every corner,
# netlist, SPEF and the mode's constraints, with no warning beyond those excused in check_handoff.tcl.
# $(call check_handoff,LEVEL,MODE,FOLDER,LOG)
check_handoff = CHECK_LEVEL=$(1) CHECK_MODE=$(2) HANDOFF_DIR=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
                $(HANDOFF_OPENROAD) $(HANDOFF_MK_DIR)/check_handoff.tcl > $(4) 2>&1; \
                grep -E "^(PASS|FAIL|INFO|    )|^check_handoff" $(4); grep -q "^check_handoff $(1) $(2): all passed" $(4)

HANDOFF_CHECK_TARGETS = $(foreach level,$(HANDOFF_LEVELS),$(addprefix check-handoff-$(level)-,$(HANDOFF_MODES)))
.PHONY: $(HANDOFF_CHECK_TARGETS)
check-handoff: $(HANDOFF_CHECK_TARGETS)

$(HANDOFF_CHECK_TARGETS): check-handoff-%:
	@mkdir -p $(HANDOFF_LOG)
	$(call check_handoff,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)),$(HANDOFF_DIR),$(HANDOFF_LOG)/check_$*.log)

# The same check on copies of the partition's views, each with one fault, must fail on that fault:
# a routed net left out of the SPEF, a port that does not exist in the functional constraints, a cell
# the libraries do not have in the netlist, and the committed constraints, which source a file.
# Unchanged files are links to the good copy, and a damaged file replaces its link.
HANDOFF_BAD    = $(HANDOFF_LOG)/bad
HANDOFF_FAULTS = spef sdc netlist sourced
handoff_file_spef     = pdcch_part.spef
handoff_file_sdc      = constraints/func.sdc
handoff_file_netlist  = pdcch_part.v
handoff_file_sourced  = constraints/mbist.sdc
handoff_fault_spef    = awk '/^\*D_NET/ && !done { skip = 1; print "dropped net " $$2 } \
                        !skip { print > "$(2)" } skip && /^\*END/ { skip = 0; done = 1 }' $(1)
handoff_fault_sdc     = { cat $(1); echo 'set_false_path -to [get_ports no_such_port]'; } > $(2)
handoff_fault_netlist = awk '!done && $$1 ~ /_ASAP7_75t_(R|L|SL)$$/ { print "renamed " $$2 " of " $$1 > "/dev/stderr"; \
                        sub(/_ASAP7_75t_/, "_ASAP7_75t_X", $$1); done = 1 } { print }' $(1) > $(2)
handoff_fault_sourced = cp $(PROJECT_DIR)/constraints/pdcch_part/mbist.sdc $(2)
handoff_mode_spef     = func
handoff_mode_sdc      = func
handoff_mode_netlist  = func
handoff_mode_sourced  = mbist
handoff_found_spef    = ^FAIL SPEF: [1-9]
handoff_found_sdc     = ^FAIL SDC func: .*no_such_port
handoff_found_netlist = ^FAIL netlist
handoff_found_sourced = ^FAIL SDC mbist: .*source

.PHONY: $(addprefix check-handoff-bad-,$(HANDOFF_FAULTS))
check-handoff-bad: $(addprefix check-handoff-bad-,$(HANDOFF_FAULTS))
	@echo "check-handoff-bad: every fault was found"

$(addprefix check-handoff-bad-,$(HANDOFF_FAULTS)): check-handoff-bad-%:
	rm -rf $(HANDOFF_BAD)/$* && mkdir -p $(HANDOFF_BAD)/$*
	cp -rs $(abspath $(HANDOFF_DIR))/pdcch_part $(HANDOFF_BAD)/$*/
	rm $(HANDOFF_BAD)/$*/pdcch_part/$(handoff_file_$*)
	$(call handoff_fault_$*,$(HANDOFF_DIR)/pdcch_part/$(handoff_file_$*),$(HANDOFF_BAD)/$*/pdcch_part/$(handoff_file_$*))
	! { $(call check_handoff,pdcch_part,$(handoff_mode_$*),$(HANDOFF_BAD)/$*,$(HANDOFF_BAD)/$*/check.log); }
	@grep -qE "$(handoff_found_$*)" $(HANDOFF_BAD)/$*/check.log || \
	  { echo "FAIL check-handoff-bad: $* not found"; exit 1; }
	@echo "check-handoff-bad: $* found"

# KEEP-OUT
# The sensor's box in each partition, its clear region on M1 to M4 and V1 to V3 (the box and an apron to the
# south and west edges), and at the top every copy's clear region and the two corridors along the spine
# edges hold no cell, pin, wire or via in the level's final DEF and no OBS or PIN shape in its abstract. The
# abstract must also leave a path 0.5 um wide from a die edge (west or east at the top) to every box, and
# its .keepout file must list the clear regions. The corridors' height is SENSOR_CORRIDOR of the top's
# config.mk unless KEEPOUT_CORRIDOR is given. The table gives the boxes and corridors at the top.
KEEPOUT_PART_LEF ?= $(HANDOFF_DIR)/pdcch_part/pdcch_part.lef
KEEPOUT_TOP_LEF  ?= $(HANDOFF_DIR)/pdcch_top/pdcch_top.lef
KEEPOUT_PART_DEF ?= $(PROJECT_DIR)/build/flow/pdcch_part/results/asap7/pdcch_part/base/6_final.def
KEEPOUT_TOP_DEF  ?= $(PROJECT_DIR)/build/flow/pdcch_top/results/asap7/pdcch_top/base/6_final.def
KEEPOUT_CORRIDOR ?=
KEEPOUT_BAD       = $(HANDOFF_LOG)/keepout
KEEPOUT_ARGS      = $(if $(KEEPOUT_CORRIDOR),--corridor $(KEEPOUT_CORRIDOR))
check_keepout_part = python3 $(HANDOFF_MK_DIR)/check_keepout.py pdcch_part
check_keepout_top  = python3 $(HANDOFF_MK_DIR)/check_keepout.py pdcch_top --part-lef $(KEEPOUT_PART_LEF) $(KEEPOUT_ARGS)

check-keepout:
	status=0; \
	$(check_keepout_part) --lef $(KEEPOUT_PART_LEF) --keepout $(KEEPOUT_PART_LEF:.lef=.keepout) \
	  --def $(KEEPOUT_PART_DEF) || status=1; \
	$(check_keepout_top) --lef $(KEEPOUT_TOP_LEF) --keepout $(KEEPOUT_TOP_LEF:.lef=.keepout) \
	  --def $(KEEPOUT_TOP_DEF) || status=1; \
	python3 $(HANDOFF_MK_DIR)/keepout_table.py $(KEEPOUT_TOP_DEF) --lef $(KEEPOUT_PART_LEF) $(KEEPOUT_ARGS) || status=1; \
	exit $$status

# Copies of both abstracts that obstruct the whole block on M1 to M4, as the abstracts did before the
# keep-outs were cut out, must fail on the shapes in the clear regions and on the closed path, and a copy
# of the partition's final DEF with one wire and one filler moved into the clear region must fail on both.
keepout_whole_block = awk '/^ *SIZE / { width = $$2; height = $$4 } /^ *OBS/ { obs = 1 } \
  obs && /^ *LAYER / { whole = ($$2 ~ /^M[1-4]$$/); print; if (whole) print "     RECT  0 0 " width " " height " ;"; next } \
  whole && /^ *RECT / { next } /^ *END *$$/ { obs = 0; whole = 0 } { print }' $(1) > $(2)
keepout_found = grep -q "$(2)" $(KEEPOUT_BAD)/$(1).log || { echo "FAIL check-keepout-bad: $(1) not found"; exit 1; }

check-keepout-bad:
	mkdir -p $(KEEPOUT_BAD)
	$(call keepout_whole_block,$(KEEPOUT_PART_LEF),$(KEEPOUT_BAD)/whole_part.lef)
	$(call keepout_whole_block,$(KEEPOUT_TOP_LEF),$(KEEPOUT_BAD)/whole_top.lef)
	awk '/^COMPONENTS/ { cells = 1 } cells && !moved && /^ *- FILLER_/ { sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( 2160 2160 )"); moved = 1 } \
	  /^NETS/ { nets = 1 } nets && !wired && sub(/\+ ROUTED /, "+ ROUTED M3 ( 500 500 ) ( * 9000 ) NEW ") { wired = 1 } \
	  { print }' $(KEEPOUT_PART_DEF) > $(KEEPOUT_BAD)/moved_part.def
	! $(check_keepout_part) --lef $(KEEPOUT_BAD)/whole_part.lef > $(KEEPOUT_BAD)/part_lef.log
	! $(check_keepout_top) --lef $(KEEPOUT_BAD)/whole_top.lef --placements $(KEEPOUT_TOP_DEF) > $(KEEPOUT_BAD)/top_lef.log
	! $(check_keepout_part) --def $(KEEPOUT_BAD)/moved_part.def > $(KEEPOUT_BAD)/part_def.log
	grep -h "^FAIL" $(KEEPOUT_BAD)/part_lef.log $(KEEPOUT_BAD)/top_lef.log $(KEEPOUT_BAD)/part_def.log
	@$(call keepout_found,part_lef,^FAIL abstract pdcch_part: .* shapes on M1 to M4 or V1 to V3 in a clear region)
	@$(call keepout_found,part_lef,^FAIL abstract pdcch_part: no open path)
	@$(call keepout_found,top_lef,^FAIL abstract pdcch_top: .* shapes on M1 to M4 or V1 to V3 in a clear region)
	@$(call keepout_found,top_lef,^FAIL abstract pdcch_top: no open path .* u_part6. u_part7$$)
	@$(call keepout_found,part_def,^FAIL layout pdcch_part: 1 wire and via shapes in clear regions)
	@$(call keepout_found,part_def,^FAIL layout pdcch_part: 1 components in clear regions)
	@echo "check-keepout-bad: the whole-block abstracts and the moved wire and filler fail"
