MBC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MBC_BUILD ?= $(MBC_ROOT)/build/flow

export DESIGN_NAME = mbc_caller
export PLATFORM = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(MBC_ROOT)/rtl/caller/*.sv)) \
                        $(sort $(wildcard $(MBC_ROOT)/rtl/lib/*.sv))
export SDC_FILE = $(MBC_ROOT)/flow/constraints/mbc_caller.func.sdc

# slow corner, three thresholds, LVT first for the flops and the clock tree
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) leaves the 8 x 8 multipliers far too slow, so adders stay as gates for the
# flow's ABC mapping onto the library. -noabc drops only the generic ABC pass inside yosys's synth ahead of it.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Every module keeps its boundary, so that each lane's multiply-accumulate is mapped on its own.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MBC_BUILD)/macros/fakeram_256x128.lib \
                         $(MBC_BUILD)/macros/fakeram7_64x256.lib \
                         $(MBC_BUILD)/macros/fakeregfile_128x64.lib
