# ----------------------------------------------------------------------------
# config.mk
# OpenROAD-flow-scripts synthesis settings for orchid_pcl
# ----------------------------------------------------------------------------

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)

export DESIGN_NAME     = orchid_pcl
export DESIGN_NICKNAME = orchid_pcl
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES     ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE           = $(PROJECT_ROOT)/constraints/func.sdc

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------

SRAM_MASTERS = fakeram7_256x32 fakeram_256x64 fakeram7_256x256

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# Map at the slow corner. The first Vt named gives the flops and clock buffers.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map and the ABC pass inside synth leave slow carry chains
# on ASAP7 at this size, so adders go to the flow's own ABC pass, which maps
# for the clock period.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_HIERARCHICAL     = 0

# The flow's script with the collar multiplexers mapped on their own.
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
