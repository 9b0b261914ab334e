TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

TOP_DESIGN_FILES := $(addprefix $(TOP_ROOT)/,$(shell python3 -c \
	"import json; print(' '.join(json.load(open('$(TOP_ROOT)/design.json'))['files']))"))

# MACRO VIEWS
TOP_PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
TOP_PARTITION_ABSTRACT ?= $(TOP_ROOT)/build/beam_partition/abstract

# The partition is a black box at this level. With its abstract, the module
# comes from the Liberty view, and its RTL is left out: slang would give the
# black box the RTL's local parameters, which the view lacks. With
# TOP_PARTITION_ABSTRACT empty (CI, before the partition is routed), the black
# box comes from the RTL and the top is only synthesised.
#
# The release top was placed, its tree balanced and its budgets set against
# the partition's timing views of release 1.3, which were timed on the nominal
# SPEF at every corner. Those views stay the layout's input in partition_views/
# (written at commit 83eabc4 by make partition-abstract-lib, copied by make
# handoff), so that make rebuilds that layout. Sign-off, the hand-off and the
# reports read the abstract's views, timed with each corner's wire
# capacitance (TOP_SIGNOFF_*_LIBS). A new top layout should take those:
# TOP_PARTITION_VIEWS = $(TOP_PARTITION_ABSTRACT).
TOP_PARTITION_VIEWS ?= $(TOP_ROOT)/flow/beam_engine/partition_views
ifneq ($(strip $(TOP_PARTITION_ABSTRACT)),)
TOP_PARTITION_LEF = $(TOP_PARTITION_ABSTRACT)/beam_partition.lef
TOP_PARTITION_LIB = $(TOP_PARTITION_VIEWS)/beam_partition_$(1).lib
TOP_SIGNOFF_PARTITION_LIB = $(TOP_PARTITION_ABSTRACT)/beam_partition_$(1).lib
TOP_RTL_FILES ?= $(filter-out %/rtl/beam_partition.sv,$(TOP_DESIGN_FILES))
else
TOP_PARTITION_LEF =
TOP_PARTITION_LIB =
TOP_SIGNOFF_PARTITION_LIB =
TOP_RTL_FILES ?= $(TOP_DESIGN_FILES)
endif

TOP_MACRO_LEFS = $(TOP_SRAM_DIR)/lef/$(TOP_SRAM).lef $(TOP_PARTITION_LEF)
TOP_SLOW_LIBS = $(TOP_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(TOP_SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib \
                $(call TOP_PARTITION_LIB,slow)
TOP_FAST_LIBS = $(TOP_PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                $(TOP_SRAM_DIR)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib \
                $(call TOP_PARTITION_LIB,fast)
TOP_PARTITION_SRAM_LIBS = $(TOP_SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                          $(TOP_SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
TOP_TYP_MACRO_LIBS = $(TOP_SRAM_DIR)/lib/$(TOP_SRAM)_typ_1p20V_25C.lib \
                     $(call TOP_PARTITION_LIB,typ)
TOP_SIGNOFF_SLOW_LIBS = $(filter-out $(call TOP_PARTITION_LIB,slow),$(TOP_SLOW_LIBS)) $(call TOP_SIGNOFF_PARTITION_LIB,slow)
TOP_SIGNOFF_FAST_LIBS = $(filter-out $(call TOP_PARTITION_LIB,fast),$(TOP_FAST_LIBS)) $(call TOP_SIGNOFF_PARTITION_LIB,fast)
