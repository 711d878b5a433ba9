export PLATFORM = asap7
export DESIGN_NAME = cotopaxi_jm
export DESIGN_NICKNAME = cotopaxi_jm

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# SOURCES
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
# Synthesis needs the clocks only. The stages read the functional constraints themselves.
export SDC_FILE = $(PROJECT_ROOT)/flow/synth.sdc

# MACROS
SRAM_MASTERS = fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# LVT comes first, so flops, ties and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 888.889
# The stock adder map (FAx1, HAxp5 chains) is too slow for this clock.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
# The lane front ends keep their hierarchy, so their cells can be fenced by instance name.
export SYNTH_HIERARCHICAL = 1
# slang names each instance's module after its path.
export SYNTH_KEEP_MODULES = $(foreach lane,0 1 2 3,lane_frontend$$cotopaxi_jm.u_lane$(lane))
export SYNTH_MINIMUM_KEEP_SIZE = 1000

# TIMING CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
