export DESIGN_NAME = beam_partition
export DESIGN_NICKNAME = beam_partition
export PLATFORM = ihp-sg13g2

PARTITION_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(PARTITION_FLOW_DIR)/../..)
include $(PARTITION_FLOW_DIR)/views.mk

# SOURCES
# PARTITION_RTL is the design description's file list unless the caller names
# another one (a tap-count trial, or the stand-in used before the RTL landed).
PARTITION_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/designs/beam_partition.json"))["files"]))')
export VERILOG_FILES = $(foreach file,$(PARTITION_RTL),$(abspath $(PROJECT_ROOT)/$(file)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/beam_partition_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8333

# MEMORIES
# The two-port SRAMs are not in the platform, so their views are read where the kit keeps them.
export ADDITIONAL_LEFS = $(PARTITION_SRAM_LEFS)
export ADDITIONAL_GDS = $(PARTITION_SRAM_GDS)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PARTITION_SLOW_LIBS)
export FAST_LIB_FILES = $(PARTITION_FAST_LIBS)
export TYP_LIB_FILES = $(PARTITION_TYP_LIBS)

# Synthesis maps against the slow corner, where setup closes.
export LIB_FILES = $(PARTITION_SLOW_LIBS)
export ADDITIONAL_LIBS = $(filter-out $(firstword $(PARTITION_SLOW_LIBS)),$(PARTITION_SLOW_LIBS))

# SYNTHESIS
# ABC's area script also maps for delay, and gives faster logic on this kit than its speed script.
export ABC_AREA = 1
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_MEMORY_MAX_BITS = 16384
export NUM_CORES ?= 8
