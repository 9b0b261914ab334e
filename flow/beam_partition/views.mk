# Kit views of the partition, shared by the ORFS configuration and the project's stages.
PARTITION_KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
PARTITION_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PARTITION_SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

PARTITION_TECH_LEF = $(PARTITION_KIT_DIR)/lef/sg13g2_tech.lef
PARTITION_CELL_LEF = $(PARTITION_KIT_DIR)/lef/sg13g2_stdcell.lef
PARTITION_SRAM_LEFS = $(foreach sram,$(PARTITION_SRAMS),$(PARTITION_SRAM_DIR)/lef/$(sram).lef)
PARTITION_SRAM_GDS = $(foreach sram,$(PARTITION_SRAMS),$(PARTITION_SRAM_DIR)/gds/$(sram).gds)

PARTITION_SLOW_LIBS = $(PARTITION_KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                      $(foreach sram,$(PARTITION_SRAMS),$(PARTITION_SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
PARTITION_FAST_LIBS = $(PARTITION_KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                      $(foreach sram,$(PARTITION_SRAMS),$(PARTITION_SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
PARTITION_TYP_LIBS = $(PARTITION_KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                     $(foreach sram,$(PARTITION_SRAMS),$(PARTITION_SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
