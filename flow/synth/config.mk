# Alrescha-HDR synthesis

ALR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Design
export DESIGN_NAME = alrescha
export PLATFORM = ihp-sg13g2
export WORK_HOME = $(ALR_ROOT)/build/synth
export NUM_CORES = 8

# Sources
# Only the RTL is read. The macro's behavioural model is left out, so the macro stays a black box from its Liberty view.
ALR_RTL ?= $(sort $(wildcard $(ALR_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(ALR_RTL)
export SDC_FILE = $(ALR_ROOT)/flow/constraints/alrescha_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros
export ALR_MACRO = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(ALR_MACRO).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(ALR_MACRO).gds
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(ALR_MACRO)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(ALR_MACRO)_typ_1p20V_25C.lib
# The kit characterizes the macro at -55 C only, the nearest view to the -40 C cells.
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(ALR_MACRO)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners
# Map at the slow corner, where the design is signed off.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Mapping
# The stock speed script leaves slow logic on this kit, and ABC's buffers are removed at the floorplan.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 9091
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0

# Fill without decap cells, which break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
