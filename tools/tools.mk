# Commands of the four tools; the rest of the build reaches them through these variables.

SYNTH_EXE ?= /usr/local/bin/gatesyn
PNR_EXE   ?= /usr/local/bin/laypnr
SIM_EXE   ?= /usr/local/bin/poppy
EQUIV_EXE ?= /usr/local/bin/eqcheck

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# SYNTHESIS
# Settings come in the environment: SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_NETLIST, SYNTH_THREADS,
# SYNTH_MACRO_LIBS and SYNTH_BLACKBOXES (see tools/synth.tcl).
SYNTH_CMD = $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl

# PLACE AND ROUTE
# The router takes OpenROAD's command line, so the stock flow runs on it as OPENROAD_EXE.
PNR_CMD = $(PNR_EXE) -exit
export PNR_SETTINGS_TCL = $(TOOLS_DIR)/hooks/pnr_settings.tcl

# SIMULATION
# $(SIM_CMD) -f FILES.f --top TOP --seed N
SIM_CMD = $(SIM_EXE) sim

# EQUIVALENCE
# $(EQUIV_CMD) JOB, run from the folder that holds the inputs one level below
EQUIV_CMD = $(EQUIV_EXE) --config

include $(TOOLS_DIR)/equiv.mk

# CLOCK TREE
# The router's tree builder spends skew on data paths unless bounded; the port budgets want the
# registers within 30 ps of their mean arrival.
PNR_CTS_ARGS = -max_skew 30
