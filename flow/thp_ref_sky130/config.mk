export THP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PDK_ROOT ?= /opt/pdk

# design
export PLATFORM        = sky130hd
export DESIGN_NAME     = thp_top
export DESIGN_NICKNAME = thp_ref_sky130

export VERILOG_FILES = $(sort $(wildcard $(THP_ROOT)/rtl/*.sv)) $(sort $(wildcard $(THP_ROOT)/rtl/sky130/*.sv))
export SDC_FILE      = $(THP_ROOT)/constraints/thp_top.sdc

THP_SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
THP_SRAMS    = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

export ADDITIONAL_LEFS = $(foreach sram,$(THP_SRAMS),$(THP_SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS  = $(foreach sram,$(THP_SRAMS),$(THP_SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_LIBS = $(foreach sram,$(THP_SRAMS),$(THP_SRAM_DIR)/lib/$(sram)_TT_1p8V_25C.lib)

# synthesis
# hierarchical, so that the four lanes stay separate as on IHP and equal registers are not merged across them
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 9435

# one mapping pass, by the flow's own abc after the adder map
export SYNTH_ARGS = -noabc
