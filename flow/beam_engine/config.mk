include $(dir $(lastword $(MAKEFILE_LIST)))views.mk

export DESIGN_NAME = beam_engine
export DESIGN_NICKNAME = beam_engine
export PLATFORM = ihp-sg13g2

# SOURCES
export VERILOG_FILES = $(TOP_RTL_FILES)
export SDC_FILE = $(TOP_ROOT)/constraints/beam_engine_func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
# The partition is a black box here, and the two-port SRAMs come from the kit's
# SRAM library, which the platform does not carry.
export SYNTH_BLACKBOXES = beam_partition
export SYNTH_CANONICALIZE_TCL = $(TOP_ROOT)/flow/beam_engine/synth_blackbox.tcl
export ADDITIONAL_LEFS = $(TOP_MACRO_LEFS)
export ADDITIONAL_LIBS = $(TOP_TYP_MACRO_LIBS)
export ADDITIONAL_GDS = $(TOP_SRAM_DIR)/gds/$(TOP_SRAM).gds

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(TOP_SLOW_LIBS)
export FAST_LIB_FILES = $(TOP_FAST_LIBS)
export TYP_LIB_FILES = $(TOP_PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(TOP_TYP_MACRO_LIBS)

# SYNTHESIS
# Map against the slow corner, where setup closes. The partition's own SRAMs
# are read too: the partition's RTL is parsed, and its memory wrappers must
# find their macros, although the partition itself stays a black box. The
# default ABC script maps this kit's arithmetic to slow logic, so use the area
# script, which still orders for delay.
export LIB_FILES = $(TOP_SLOW_LIBS) $(TOP_PARTITION_SRAM_LIBS)
export ABC_AREA = 1
