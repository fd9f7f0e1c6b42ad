# PSEQ synthesis settings

export PLATFORM = asap7
export DESIGN_NAME = pseq
export DESIGN_NICKNAME = pseq

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/pseq_func.sdc
NUM_LANES ?= 4
export VERILOG_TOP_PARAMS = NUM_LANES $(NUM_LANES)

# Map for the core clock
export ABC_CLOCK_PERIOD_IN_PS = 889

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Slow corner and Vt plan
# LVT comes first because the first Vt gives the flops and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping for speed
# The stock adder map and ABC inside synth gave slow multipliers on this kit,
# so adders are left to the final ABC run.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Flop choice
# DFFHQx4 has no scan twin, so flops map to DFFHQN, which the floorplan swaps
# for SDFH. The platform assigns this list with '=', hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Hierarchy
# Keep every module so that the frame region can be fenced by instance name
# and cells can be counted by module.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
