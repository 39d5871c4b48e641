PDK_ROOT ?= /opt/pdk
export PDK_ROOT

export THP_SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export THP_STDCELL_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export THP_STDCELL_FAST = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export THP_STDCELL_TYP  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

THP_RTL_FILES = $(sort $(wildcard $(THP_ROOT)/rtl/*.sv)) $(sort $(wildcard $(THP_ROOT)/rtl/ihp/*.sv))

THP_LANE_SDC ?= $(THP_ROOT)/constraints/thp_lane.sdc
THP_TOP_SDC  ?= $(THP_ROOT)/constraints/thp_top.sdc

# synchronizer first stages, which must not end a scan chain
export THP_SCAN_NO_END = *first_stage*
