# Equivalence of the placed partition with its RTL, included by tools/tools.mk.

ifndef EQUIV_MK
EQUIV_MK := 1

EQUIV_PROJECT = $(abspath $(TOOLS_DIR)/..)
EQUIV_FLOW    = $(EQUIV_PROJECT)/build/flow/pdcch_part

.PHONY: equiv-part

# The placed database is read, never rebuilt: run after place-part.
equiv-part:
	PROJECT_DIR=$(EQUIV_PROJECT) PLATFORM_DIR=$(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/asap7) \
	EQUIV_DB=$(EQUIV_FLOW)/results/asap7/pdcch_part/base/3_3_place_gp.odb \
	EQUIV_SYNTH_NETLIST=$(EQUIV_FLOW)/synth/pdcch_part.v EQUIV_WORK=$(EQUIV_PROJECT)/build/equiv/pdcch_part \
	EQUIV_THREADS=4 EQUIV_WALL=300 SYNTH_EXE=$(SYNTH_EXE) PNR_EXE=$(PNR_EXE) EQUIV_EXE=$(EQUIV_EXE) \
	$(TOOLS_DIR)/equiv_part.sh

endif
