PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = inbound_tx
export PLATFORM    = ihp-sg13g2

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc

# sram macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_1P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_512x32_c2_bm_bist \
             RM_IHPSG13_1P_512x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# corners
export CORNERS = slow fast

# Map against the slow corner, the one setup is signed off at, rather than the
# platform's typical default.
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8169
