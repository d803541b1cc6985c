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
# The partition's abstract must leave the sensor's keep-out free on M1 to M4. A copy that obstructs the
# whole block on those layers, as the abstract did before the keep-out was cut out, must fail. The
# table gives each placed copy's keep-out in the top's coordinates.
KEEPOUT_LEF     ?= $(HANDOFF_DIR)/pdcch_part/pdcch_part.lef
KEEPOUT_TOP_DEF ?= $(PROJECT_DIR)/build/flow/pdcch_top/results/asap7/pdcch_top/patch/6_final.def
KEEPOUT_BAD      = $(HANDOFF_LOG)/keepout

check-keepout:
	python3 $(HANDOFF_MK_DIR)/check_keepout.py $(KEEPOUT_LEF)
	python3 $(HANDOFF_MK_DIR)/keepout_table.py $(KEEPOUT_TOP_DEF) --lef $(KEEPOUT_LEF)

check-keepout-bad:
	mkdir -p $(KEEPOUT_BAD)
	awk '/^ *SIZE / { width = $$2; height = $$4 } /^ *OBS/ { obs = 1 } \
	  obs && /^ *LAYER / { whole = ($$2 ~ /^M[1-4]$$/); print; if (whole) print "     RECT  0 0 " width " " height " ;"; next } \
	  whole && /^ *RECT / { next } /^ *END *$$/ { obs = 0; whole = 0 } { print }' $(KEEPOUT_LEF) > $(KEEPOUT_BAD)/whole_block.lef
	! python3 $(HANDOFF_MK_DIR)/check_keepout.py $(KEEPOUT_BAD)/whole_block.lef
	@echo "check-keepout-bad: the whole-block abstract fails"
