TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# The partition's own module comes from its Liberty view as a black box, since
# slang would give the black box the RTL's local parameters, which the view
# lacks.
TOP_RTL_FILES ?= $(filter-out %/rtl/beam_partition.sv,$(addprefix $(TOP_ROOT)/,$(shell python3 -c \
	"import json; print(' '.join(json.load(open('$(TOP_ROOT)/design.json'))['files']))")))

# MACRO VIEWS
TOP_PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
TOP_PARTITION_ABSTRACT ?= $(TOP_ROOT)/build/beam_partition/abstract

TOP_MACRO_LEFS = $(TOP_SRAM_DIR)/lef/$(TOP_SRAM).lef \
                 $(TOP_PARTITION_ABSTRACT)/beam_partition.lef
TOP_SLOW_LIBS = $(TOP_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(TOP_SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib \
                $(TOP_PARTITION_ABSTRACT)/beam_partition_slow.lib
TOP_FAST_LIBS = $(TOP_PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                $(TOP_SRAM_DIR)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib \
                $(TOP_PARTITION_ABSTRACT)/beam_partition_fast.lib
TOP_PARTITION_SRAM_LIBS = $(TOP_SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                          $(TOP_SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
TOP_TYP_MACRO_LIBS = $(TOP_SRAM_DIR)/lib/$(TOP_SRAM)_typ_1p20V_25C.lib \
                     $(TOP_PARTITION_ABSTRACT)/beam_partition_typ.lib
