export THP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(THP_ROOT)/flow/common.mk

# design
export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = thp_lane
export DESIGN_NICKNAME = thp_lane

export VERILOG_FILES = $(THP_LANE_RTL_FILES)
export SDC_FILE      = $(THP_LANE_SDC)
export THP_SDC       = $(THP_LANE_SDC)

export ADDITIONAL_LEFS = $(THP_SRAM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
export ADDITIONAL_GDS  = $(THP_SRAM_DIR)/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds
export ADDITIONAL_LIBS = $(THP_SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
export SLOW_LIB_FILES  = $(THP_STDCELL_SLOW) $(THP_SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES  = $(THP_STDCELL_FAST) $(THP_SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib
export TYP_LIB_FILES   = $(THP_STDCELL_TYP) $(THP_SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
export LIB_FILES       = $(SLOW_LIB_FILES)
export CORNERS         = slow fast

# synthesis
export SYNTH_HDL_FRONTEND    = slang
export SYNTH_HIERARCHICAL    = 1
export ABC_AREA              = 1
# the flow's area script for ABC gave the same netlist at targets of 9435 and 6000 ps, for
# the lane and for the top (run L10), so the target is the period
export ABC_CLOCK_PERIOD_IN_PS = 9435
# scan flops come in after floorplan, so synthesis must not use them for enables
export DONT_USE_CELLS += sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1

# floorplan
# the flow's wire capacitance for each corner (flow/set_rc.tcl): extraction over the placement
# estimate on the routed cells (1.20 on run L12), times sign-off's scale at that corner
export THP_WIRE_CAP_SCALE = slow 1.34 fast 1.06 typ 1.20

# from flow/floorplan.py --outline on the synthesis at LANE_MACS = 3: 431,045 um2 of cells after
# scan insertion, grown by 18% for the tree and repair, at 56%, and wide enough for a 2:1 top
export DIE_AREA  = 0 0 1049.28 1697.22
export CORE_AREA = 7.68 7.56 1041.60 1689.66

export MAKE_TRACKS         = $(THP_ROOT)/flow/make_tracks.tcl
export FASTROUTE_TCL       = $(THP_ROOT)/flow/fastroute.tcl
export REMOVE_ABC_BUFFERS  = 1
export POST_FLOORPLAN_TCL  = $(THP_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(THP_ROOT)/flow/macro_place.tcl
export PDN_TCL             = $(THP_ROOT)/flow/pdn_lane.tcl

# scan chains per clock domain, in scan port order
export THP_SCAN_CHAINS     = clk_core:4
export THP_SCAN_FIRST_PORT = 0

# placement
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(THP_ROOT)/flow/post_global_place.tcl
# one tie cell for up to eight nearby loads (flow/tie_merge.tcl): one for each reset pin left
# the routed lane at 59.2% utilization against 56% within 2 points (run C1)
export THP_TIE_MERGE         = 1
# spare cell groups on a grid of 5 x 8 over the placeable area (doc/plan.rst, Spare cells)
export THP_SPARE_GRID        = 5 8

# clock tree
export CTS_CLUSTER_SIZE       = 8
# a repeater every 100 um gave the gated tree 12 levels below its gate, and the 5% derates on
# the branches apart from the common node cost the product stage 0.24 ns of skew (run L10)
export CTS_BUF_DISTANCE       = 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(THP_ROOT)/flow/post_cts.tcl
# the SRAM address wires climb over the SRAMs from the logic band, which the placement's estimate
# does not see (run L10)
export THP_SRAM_PIN_REACH     = 60
export HOLD_SLACK_MARGIN      = 0.05
# repair leaves margin for what the routed wires add: sign-off scales the extracted
# capacitance by 1.12 at the slow corner, at margins of 20% the routed lane kept 39 slew and
# 35 capacitance misses (run L9, ECO round 2), and at 30% the global routes, with their
# detours and antenna diodes, read slews of up to 4.15 ns against 2.51 ns (run L10)
export SETUP_SLACK_MARGIN     = 0.2
# no rebuffering in setup repair: it strung 506 sg13g2_buf_1 in chains of up to 35 on side
# loads of the lane's accumulators, which then became the critical paths, 1.33 ns short after
# the tree where the repair had reported -0.06 ns (run L10)
export SETUP_MOVE_SEQUENCE    = unbuffer,sizedown,sizeup,swap,clone,split
export SLEW_MARGIN            = 50
export CAP_MARGIN             = 40

# routing
# Metal4 is the only signal layer that crosses the SRAMs upright, between their supply pins, so the
# buses from the shared pin channel also take TopMetal1 between the supply straps
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(THP_ROOT)/flow/lane_global_route.tcl
# slew and capacitance repaired on global routes before the flow's own global route
# (flow/grt_repair.tcl): 136 slew and 38 capacitance misses there on L13's tree database
export THP_GRT_REPAIR       = 1
# run L6 ended global routing with seven single-track overflows in the side channel, where
# the SRAM read buses turn north, and the detailed router cleared them. The flow's repair on
# the global routes legalizes its buffers and routes them again incrementally, which takes no
# such option: it stopped on congestion after 103 buffers (run L10) and after a buffer had
# moved 363 um (run L8). The repairs after the tree leave margin for the routes instead
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export SKIP_INCREMENTAL_REPAIR = 1

# ECO (flow/eco.tcl): the lane's setup repair aims 0.4 ns above zero. At 0.25 ns, run C3's ECO
# read +0.262 ns after its repair and sign-off read +0.017 ns on the same product-stage path
# (u_reflect/u_mac_b/cross_re[4] to product_re[25]), 0.245 ns lost to the routes of the nets that
# the repair had changed; run C1 lost 0.129 ns the same way
export THP_ECO_SETUP_MARGIN = 0.4
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
