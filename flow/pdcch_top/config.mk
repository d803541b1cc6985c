PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_DIR)/tools/tools.mk

# DESIGN
export PLATFORM         = asap7
export DESIGN_NAME      = pdcch_top
export DESIGN_NICKNAME  = pdcch_top
export FLOW_BUILD       = $(PROJECT_DIR)/build/flow/pdcch_top
export PART_VIEWS      ?= $(PROJECT_DIR)/build/flow/pdcch_part/views
export OPENROAD_EXE     = $(PNR_EXE)
export NUM_CORES       ?= 4

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/pdcch_top.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(PROJECT_DIR)/flow/pdcch_top/flow.sdc
export CONSTRAINTS_DIR     = $(PROJECT_DIR)/constraints/pdcch_top

# LIBRARIES
# The partitions are hardened blocks, timed by their own views at each corner.
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PART_VIEWS)/pdcch_part.lef
export ADDITIONAL_LIBS = $(PART_VIEWS)/pdcch_part_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PART_VIEWS)/pdcch_part_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PART_VIEWS)/pdcch_part_fast.lib

# FLOORPLAN
# The die follows from the partitions (floorplan hook); this first value is replaced.
export CORE_UTILIZATION   = 40
export CORE_ASPECT_RATIO  = 0.42
export CORE_MARGIN        = 1.08
# The spine is 64 um tall. At 50 the detailed router did not settle at the control pins of the partitions
# beside the die's centre, where the carrier table and dispatcher sit (global route had 2.8% of the die
# over what detailed routing can fill; at 64 none, and routing is clean).
export SPINE_HEIGHT       = 64
export PART_CHANNEL       = 5
# Each spine edge carries a corridor for the sensors' wires (macro_place.tcl), and each partition's
# opening for the sensor is its CORE_MARGIN plus KEEP_OUT_SIZE square at its corner.
export SENSOR_CORRIDOR    = 0.8
export PART_CLEAR_SIZE    = 15.08
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export PRE_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/common/dont_use.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/pdcch_top/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pdcch_top/macro_place.tcl
export MACRO_PLACE_HALO   = 1 1
export MACRO_ROWS_HALO_X  = 1
export MACRO_ROWS_HALO_Y  = 1
export PDN_TCL            = $(PROJECT_DIR)/flow/pdcch_top/pdn.tcl

# SCAN
# Chains must not end on the first stage of a synchronizer (the meta stage of sync_2ff).
export SCAN_CHAINS        = 8
export SCAN_PORT_EDGE     = west
export SCAN_SYNC_FIRST    = *meta*
# The top's own chains leave through a gate on scan_en, as the partitions' chains do in the RTL, so
# that no scan output toggles in functional mode.
export SCAN_OUT_GATE      = scan_en

# PLACEMENT
# Ports get buffers before global placement, repair_design then fixes slew, capacitance and fanout
# (the scan_en tree among them), and detailed placement legalizes. The spine's logic is spread thin:
# at a density of 0.60 half of it sat in the middle 150 um, and detailed routing did not close there
# (global route: 3.5% of the die over what detailed routing can fill, 2.0% at 0.25).
export PLACE_DENSITY      = 0.25
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/detail_place.tcl
export SKIP_REPORT_METRICS = 1

# Spare clusters as in the partition, on a 15 um grid: the top holds the control logic that a fix is
# most likely to touch (MBIST, TAP, crossings, registers), and its spine has room.
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/spares.tcl
export SPARE_PITCH        = 15
export SPARE_CELLS        = SDFHx1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R \
                            INVx4_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R NAND2x1_ASAP7_75t_R \
                            NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_R \
                            OR2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R \
                            OAI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R
export SPARE_TIE          = TIELOx1_ASAP7_75t_R
export SPARE_TIE_FANOUT   = 8

# CLOCK TREE
# A tree of LVT BUFx12 cells priced on M5 wires (cts_pre.tcl). The partitions' clock pins are sinks whose
# latency inside comes from their views. Timing is repaired after the tree with the constraints read
# again (cts_post.tcl), at both corners. The top is timed by the partitions' views alone, so its hold
# margin covers only the extraction, which read 1 to 2 ps below the estimate.
export CTS_ARGS           = -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx12f_ASAP7_75t_L $(PNR_CTS_ARGS)
export PRE_CTS_TCL        = $(PROJECT_DIR)/flow/common/cts_pre.tcl
export POST_CTS_TCL       = $(PROJECT_DIR)/flow/common/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC           = $(PROJECT_DIR)/flow/pdcch_top/flow.sdc
export HOLD_SLACK_MARGIN  = 5
# Each partition's clock pin stays on its tree buffer or goes one stage up, whichever puts its registers
# nearer the top's mean arrival with the tree inside it from the slow view (cts_post.tcl).
export CTS_BLOCK_BALANCE  = $(PART_VIEWS)/pdcch_part_slow.lib

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/global_route.tcl

# DETAILED ROUTE
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/detail_route.tcl

# ECO
# The routed database is timed on its extracted wires at both corners; any setup or hold slack under
# these margins (ps), and any slew or capacitance violation, is repaired by sizing and buffering with
# incremental routing (flow/common/eco.tcl). Hold keeps 3 ps, so that hold stays met if sign-off's
# extraction reads a few picoseconds below the router's.
export ECO_SETUP_MARGIN   = 0
export ECO_HOLD_MARGIN    = 3

# FINISH
# The partitions' layout goes into the top's GDS. The platform gives M8 and M9 no resistance, which stops
# the drop analysis of the final report.
export ADDITIONAL_GDS     = $(PROJECT_DIR)/build/flow/pdcch_part/results/asap7/pdcch_part/base/6_final.gds
export GDS_ALLOW_EMPTY    = fake.*
export PRE_FINAL_REPORT_TCL  = $(PROJECT_DIR)/flow/pdcch_top/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/common/final_report.tcl
