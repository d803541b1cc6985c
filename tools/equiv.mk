# Equivalence of the placed partition with its RTL, included by tools/tools.mk.

ifndef EQUIV_MK
EQUIV_MK := 1

EQUIV_PROJECT = $(abspath $(TOOLS_DIR)/..)
EQUIV_FLOW    = $(EQUIV_PROJECT)/build/flow/pdcch_part

.PHONY: equiv-part equiv-part-bad

# The placed database is read, never rebuilt: run after place-part.
equiv_env = PROJECT_DIR=$(EQUIV_PROJECT) PLATFORM_DIR=$(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/asap7) \
	EQUIV_DB=$(EQUIV_FLOW)/results/asap7/pdcch_part/base/3_3_place_gp.odb \
	EQUIV_SYNTH_NETLIST=$(EQUIV_FLOW)/synth/pdcch_part.v EQUIV_THREADS=4 EQUIV_WALL=300 \
	SYNTH_EXE=$(SYNTH_EXE) PNR_EXE=$(PNR_EXE) EQUIV_EXE=$(EQUIV_EXE)

equiv-part:
	$(equiv_env) EQUIV_WORK=$(EQUIV_PROJECT)/build/equiv/pdcch_part $(TOOLS_DIR)/equiv_part.sh

# The same proof with res_out_valid inverted in the candidate must end in a counterexample.
equiv-part-bad:
	mkdir -p $(EQUIV_PROJECT)/build/equiv
	$(equiv_env) EQUIV_WORK=$(EQUIV_PROJECT)/build/equiv/pdcch_part_bad EQUIV_BREAK_PORT=res_out_valid \
	  $(TOOLS_DIR)/equiv_part.sh > $(EQUIV_PROJECT)/build/equiv/bad.log 2>&1; \
	cat $(EQUIV_PROJECT)/build/equiv/bad.log; \
	grep -q "^equiv-part: FAIL (not equivalent" $(EQUIV_PROJECT)/build/equiv/bad.log || \
	  { echo "equiv-part-bad: FAIL (the broken netlist was not refuted)"; exit 1; }
	@echo "equiv-part-bad: PASS (the broken netlist was refuted)"

endif
