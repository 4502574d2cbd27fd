MBC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MBC_BUILD ?= $(MBC_ROOT)/build/flow

export DESIGN_NAME = mbc_top
export PLATFORM = asap7

# The callers are hardened, so their RTL only gives the ports of a black box.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(MBC_ROOT)/rtl/top/*.sv)) \
                        $(sort $(wildcard $(MBC_ROOT)/rtl/caller/*.sv)) \
                        $(sort $(wildcard $(MBC_ROOT)/rtl/lib/*.sv))
export SYNTH_BLACKBOXES = mbc_caller
export SDC_FILE = $(MBC_ROOT)/flow/constraints/mbc_top.func.sdc

# slow corner, three thresholds, LVT first for the flops and the clock tree
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# the macros' views, which the constraints name for their derate
export ADDITIONAL_LIBS = $(MBC_BUILD)/macros/fakeram_256x128.lib \
                         $(MBC_BUILD)/macros/fakeram7_64x256.lib \
                         $(MBC_BUILD)/macros/fakeregfile_128x64.lib
