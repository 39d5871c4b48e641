export THP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(THP_ROOT)/flow/common.mk

# design
export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = thp_top
export DESIGN_NICKNAME = thp_top

export VERILOG_FILES = $(THP_RTL_FILES)
export SDC_FILE      = $(THP_TOP_SDC)
export THP_SDC       = $(THP_TOP_SDC)

# synthesis
# synthesis takes the lane from its RTL as a black box, since the lane's own view has no
# parameter, and reads the lane SRAM view only so that the lane's wrapper elaborates
export LIB_FILES       = $(THP_STDCELL_SLOW) \
                         $(foreach sram,$(THP_SRAMS),$(THP_SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
                         $(THP_SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
export CORNERS         = slow fast
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_BLACKBOXES       = thp_lane
export SYNTH_CANONICALIZE_TCL = $(THP_ROOT)/flow/synth_top.tcl
export ABC_AREA               = 1
export SYNTH_ARGS             = -booth
# the flow's area script for ABC gave the same netlist at targets of 9435, 6000 and 4500 ps
# (run T8), so the target is the period
export ABC_CLOCK_PERIOD_IN_PS = 9435
# scan flops come in after floorplan, so synthesis must not use them for enables
export DONT_USE_CELLS += sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1

# macro views
# the lane comes in as its abstract, each timing view written in a session of its own;
# synthesis runs before the views exist and then takes the lane as a black box
THP_LANE_VIEWS = $(THP_ROOT)/build/flow/thp_lane/results/ihp-sg13g2/thp_lane/eco
THP_LANE_SLOW  = $(wildcard $(THP_LANE_VIEWS)/thp_lane_slow.lib)
THP_LANE_FAST  = $(wildcard $(THP_LANE_VIEWS)/thp_lane_fast.lib)
THP_SRAMS      = RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(THP_LANE_VIEWS)/thp_lane.lef $(foreach sram,$(THP_SRAMS),$(THP_SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS  = $(THP_LANE_VIEWS)/6_final.gds $(foreach sram,$(THP_SRAMS),$(THP_SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_LIBS = $(THP_LANE_SLOW) \
                         $(foreach sram,$(THP_SRAMS),$(THP_SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export SLOW_LIB_FILES  = $(THP_STDCELL_SLOW) $(THP_LANE_SLOW) \
                         $(foreach sram,$(THP_SRAMS),$(THP_SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES  = $(THP_STDCELL_FAST) $(THP_LANE_FAST) \
                         $(foreach sram,$(THP_SRAMS),$(THP_SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES   = $(THP_STDCELL_TYP) $(wildcard $(THP_LANE_VIEWS)/thp_lane_typ.lib) \
                         $(foreach sram,$(THP_SRAMS),$(THP_SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# floorplan
# the flow's wire capacitance for each corner (flow/set_rc.tcl): extraction over the placement
# estimate on the routed cells (1.22 on run T11), times sign-off's scale at that corner
export THP_WIRE_CAP_SCALE = slow 1.37 fast 1.07 typ 1.22

# four lanes of 1049.28 um with 30.24 um channels fill the core width, a strip of 400 um holds
# the top's own logic above them, and the margins hold the ring on the site and row grid
export DIE_AREA  = 0 0 4368.48 2184.42
export CORE_AREA = 40.32 41.58 4328.16 2142.84

# the strip's logic overflowed global routing on Metal2 to Metal5 (runs T3 and T4), so the top
# also routes on TopMetal1 and TopMetal2, as the partitioning allows; placement reads the layers too
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = TopMetal2
export MAKE_TRACKS         = $(THP_ROOT)/flow/make_tracks.tcl
export FASTROUTE_TCL       = $(THP_ROOT)/flow/fastroute.tcl
export REMOVE_ABC_BUFFERS  = 1
export POST_FLOORPLAN_TCL  = $(THP_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(THP_ROOT)/flow/macro_place.tcl
export PDN_TCL             = $(THP_ROOT)/flow/pdn_top.tcl

# scan chains per clock domain, in scan port order; ports 0 to 15 belong to the lanes
export THP_SCAN_CHAINS     = clk_core:3 clk_reg:1
export THP_SCAN_FIRST_PORT = 16

# placement
export PLACE_DENSITY         = 0.55
# Routability-driven placement inflated the engine's cells to a target density of 0.96 and
# spread each MAC over a millimetre (run T12: -1.96 ns after the tree, 6.08 m of global route
# with two tracks over). Without it the same netlist placed at -0.61 ns after the tree, on two
# lane inputs, and routed globally in 5.66 m with no track over (scratch run on T12's floorplan).
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(THP_ROOT)/flow/post_global_place.tcl
# spare cell groups on a grid of 20 x 2 over the strip, and more among the control logic
# (doc/plan.rst, Spare cells)
export THP_SPARE_GRID        = 20 2
export THP_SPARE_NEAR        = u_reg_bank 2 u_reg_front 1 u_distributor 2 u_merge 2 u_retri/u_sequencer 2
export POST_RESIZE_TCL       = $(THP_ROOT)/flow/post_resize.tcl
# global placement left a few of the merge's cells over the lanes, 1.6 mm below the strip (run
# T5), where the legalizer found no site; they are moved to the strip edge first
export PRE_DETAIL_PLACE_TCL  = $(THP_ROOT)/flow/pre_detail_place.tcl
# repair leaves margin for the routed wires, as in the lane
export SLEW_MARGIN           = 50
export CAP_MARGIN            = 40

# clock tree
export CTS_CLUSTER_SIZE       = 8
# The tree builder takes the strongest buffer it may, and the top's tree of 1,668 sg13g2_buf_16
# took 76,000 um2, 9% of the strip's cells, a fifth of them around the engine's matrix registers
# where detailed routing stalled (run T9). With sg13g2_buf_8 at a repeater every 200 um the same
# tree takes 33,000 um2 and its latest register is clocked 0.16 ns earlier (scratch tree runs on
# T9's placement).
export CTS_BUF_LIST           = sg13g2_buf_8
export CTS_BUF_DISTANCE       = 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(THP_ROOT)/flow/post_cts.tcl
export THP_PORT_CLOCK         = 1
export THP_EARLY_CLOCK        = 1
export SETUP_SLACK_MARGIN     = 0.2
# no rebuffering in setup repair: it strung 506 sg13g2_buf_1 in chains of up to 35 on side
# loads of the lane's accumulators, which then became the critical paths, 1.33 ns short after
# the tree where the repair had reported -0.06 ns (run L10)
export SETUP_MOVE_SEQUENCE    = unbuffer,sizedown,sizeup,swap,clone,split
# then one pass with rebuffering by sg13g2_buf_4 and up (flow/post_cts.tcl)
export THP_SETUP_REBUFFER     = 1
export HOLD_SLACK_MARGIN      = 0.05

# routing
export PRE_GLOBAL_ROUTE_TCL = $(THP_ROOT)/flow/top_global_route.tcl
# slew and capacitance repaired on global routes before the flow's own global route
# (flow/grt_repair.tcl)
export THP_GRT_REPAIR       = 1
export THP_ROUTE_LAYERS     = $(THP_ROOT)/flow/top_layers.tcl
# the global router left 338 gcells over by one or two tracks on the strip's east-west buses
# after 95 iterations and would stop there (run T8); the detailed router clears such overflow
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# the flow's setup repair after global routing ran for an hour on 529 endpoints without
# converging (WNS -0.93 to -0.56 ns, run T5), and its incremental route stops on any overflow
# (run L10); timing is repaired after the tree with margin, and by the ECO
export SKIP_INCREMENTAL_REPAIR = 1
# ECO (flow/eco.tcl): the top's setup repair aims 0.4 ns above zero, as the lane's. At 0.25 ns,
# run C4's ECO read +0.259 ns after its repair and sign-off read -0.000013 ns on the path from
# u_retri/send_turn into u_lane0/coef_data[41], the margin lost to the routes of the nets that
# the repair had changed; the lane at 0.4 ns kept +0.204 ns at sign-off in the same run
export THP_ECO_SETUP_MARGIN = 0.4
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
