# Alrescha-HDR revision C synthesis

ALR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Design
# Revision C's top module keeps the block's name, under which the bench instantiates it.
export DESIGN_NAME = alrescha
export PLATFORM = ihp-sg13g2
export WORK_HOME = $(ALR_ROOT)/build/c/synth
export NUM_CORES = 8

# Sources
ALR_RTL ?= $(error ALR_RTL names revision C's sources)
export VERILOG_FILES = $(ALR_RTL)
# Synthesis copies its SDC alone, so it reads the base file, and ABC takes the 115 MHz period below.
export SDC_FILE = $(ALR_ROOT)/flow/constraints/alrescha_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros
export ALR_MACRO = RM_IHPSG13_1P_1024x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(ALR_MACRO).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(ALR_MACRO).gds
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(ALR_MACRO)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(ALR_MACRO)_typ_1p20V_25C.lib
# The kit characterizes the macro at -55 C only, the nearest view to the -40 C cells.
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(ALR_MACRO)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Mapping
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8696
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0

# Fill without decap cells, which break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
