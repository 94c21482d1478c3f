PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = vsync
export PLATFORM = ihp-sg13g2
export WORK_HOME ?= $(PROJECT_DIR)/build/flow
export NUM_TX ?= 2

# sources, in the order of design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export VERILOG_TOP_PARAMS = NUM_TX $(NUM_TX)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# memories
SRAM_NAME = RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

# synthesis maps against the slow corner, where setup binds, and the area
# script of ABC maps for delay and gave faster logic than the speed script
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1
export ABC_AREA = 1
# the abc pass inside yosys's synth maps every adder as a ripple chain, which
# missed setup at placement, so only the final mapping runs abc, on the
# kogge-stone adders of the synthesis script
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 8333
