PDK_ROOT ?= /opt/pdk
export PDK_ROOT

export THP_SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export THP_STDCELL_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export THP_STDCELL_FAST = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export THP_STDCELL_TYP  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# wire parasitics of the flow's estimates, scaled for each corner by THP_WIRE_CAP_SCALE in the
# level's config.mk (flow/set_rc.tcl)
export LAYER_PARASITICS_FILE = $(THP_ROOT)/flow/set_rc.tcl

THP_RTL_FILES = $(sort $(wildcard $(THP_ROOT)/rtl/*.sv)) $(sort $(wildcard $(THP_ROOT)/rtl/ihp/*.sv))

# the lane's own sources, so that a change in the top's logic does not restart the lane
THP_LANE_RTL_FILES = $(addprefix $(THP_ROOT)/rtl/,thp_pkg.sv thp_lane.sv thp_lane_feedback.sv \
  thp_lane_mac.sv thp_lane_reflect.sv thp_lane_store.sv thp_reset_sync.sv \
  ihp/thp_clock_gate.sv ihp/thp_sram_1024x64.sv)

THP_LANE_SDC ?= $(THP_ROOT)/constraints/thp_lane.sdc
THP_TOP_SDC  ?= $(THP_ROOT)/constraints/thp_top.sdc

# synchronizer first stages, which must not end a scan chain
export THP_SCAN_NO_END = *first_stage*
