PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_DIR)/tools/tools.mk

# DESIGN
export PLATFORM         = asap7
export DESIGN_NAME      = pdcch_part
export DESIGN_NICKNAME  = pdcch_part
export FLOW_BUILD       = $(PROJECT_DIR)/build/flow/pdcch_part
export OPENROAD_EXE     = $(PNR_EXE)
export NUM_CORES       ?= 4

# SYNTHESIS
# The netlist comes from our own synthesis (tools/tools.mk), not from the flow's.
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/pdcch_part.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(PROJECT_DIR)/flow/pdcch_part/flow.sdc
export CONSTRAINTS_DIR     = $(PROJECT_DIR)/constraints/pdcch_part

# LIBRARIES
# Sign-off corners: SS for setup, FF for hold. The register files have a typical view only,
# which stands in at both corners.
export ASAP7_USE_VT   = RVT LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export MACRO_LEFS     = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# FLOORPLAN
# The outline is set by the floorplan hook from the netlist's area; this first value is replaced.
export CORE_UTILIZATION   = 40
export CORE_ASPECT_RATIO  = 0.6667
export CORE_MARGIN        = 1.08
export PART_UTILIZATION   = 0.48
export PART_ASPECT        = 1.5
# Outline of record since the RTL freeze (175.23 x 117.45 um die), kept for the hand-off footprint
export PART_CORE_SIZE     = 173.07 115.29
export KEEP_OUT_SIZE      = 14
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6
export PRE_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/common/dont_use.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/pdcch_part/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pdcch_part/macro_place.tcl
export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 1
export MACRO_ROWS_HALO_Y  = 1
export PDN_TCL            = $(PROJECT_DIR)/flow/pdcch_part/pdn.tcl

# SCAN
export SCAN_CHAINS        = 12
export SCAN_PORT_EDGE     = south

# PLACEMENT
# Ports get buffers before global placement, repair_design then fixes slew, capacitance and fanout
# (the scan_en tree among them), and detailed placement legalizes.
export PLACE_DENSITY      = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/detail_place.tcl
export SKIP_REPORT_METRICS = 1

# Spare clusters on a 13 um grid (doc/spec.rst, Spare cells), fixed before global placement.
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/spares.tcl
export SPARE_PITCH        = 13
export SPARE_CELLS        = SDFHx1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R \
                            INVx4_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R NAND2x1_ASAP7_75t_R \
                            NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_R \
                            OR2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R \
                            OAI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R
export SPARE_TIE          = TIELOx1_ASAP7_75t_R
export SPARE_TIE_FANOUT   = 8

# CLOCK TREE
# A tree of LVT BUFx12 cells priced on M5 wires (cts_pre.tcl), which keeps short the latency that the
# top must allow for. The register files come off the clock net for the build and hang on the register
# tree after it, each on a buffer of its own. A port's clock gate sits on that buffer beside its pin, at
# a drive whose delay into the pin (36 ps at SS) is the buffer's (35 ps), where ICGx2 took 84 ps.
# Timing is repaired after the tree with the constraints read again (cts_post.tcl), at both corners,
# with a hold margin that the macro inputs' hold buffers have room for along the pin edges. The hold
# margin leaves room for the 4 to 6 ps that hold inside a block reads worse at the top.
export CTS_DETACHED_MACROS = fakeregfile_64x64 fakeregfile_128x64
export CTS_MACRO_BUFFER   = BUFx12f_ASAP7_75t_L
export CTS_MACRO_GATE     = ICGx8DC_ASAP7_75t_L
export CTS_ARGS           = -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx12f_ASAP7_75t_L $(PNR_CTS_ARGS)
export PRE_CTS_TCL        = $(PROJECT_DIR)/flow/common/cts_pre.tcl
export POST_CTS_TCL       = $(PROJECT_DIR)/flow/common/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC           = $(PROJECT_DIR)/flow/pdcch_part/flow.sdc
export HOLD_SLACK_MARGIN  = 10

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/global_route.tcl

# DETAILED ROUTE
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/detail_route.tcl

# ECO
# The routed database is timed on its extracted wires at both corners; any setup or hold slack under
# these margins (ps), and any slew or capacitance violation, is repaired by sizing and buffering with
# incremental routing (flow/common/eco.tcl). Setup keeps 20 ps and hold 5 ps: timed flat at the top,
# the partition's search paths read about 12 ps worse than alone, and its hold 4 to 6 ps.
export ECO_SETUP_MARGIN   = 20
export ECO_HOLD_MARGIN    = 5

# FINISH
# The register files have no layout of their own in the platform.
export GDS_ALLOW_EMPTY    = fake.*
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/common/final_report.tcl
