THREADS := 8
PYTHON := python3
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
HASH := $(PYTHON) flow/scripts/stage_hash.py

.PHONY: all FORCE
all: partition-place

FORCE:

# ==============================================================================
# PARTITION
# ==============================================================================
PARTITION_BUILD := build/beam_partition
PARTITION_RESULTS := $(PARTITION_BUILD)/results
PARTITION_REPORTS := $(PARTITION_BUILD)/reports
PARTITION_LOGS := $(PARTITION_BUILD)/logs
PARTITION_STAMPS := $(PARTITION_BUILD)/stamps
PARTITION_FLOW := flow/beam_partition
include $(PARTITION_FLOW)/views.mk
PARTITION_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/beam_partition.json"))["files"]))')

# ORFS runs synthesis only, into the partition's own build folder.
orfs_partition = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(PARTITION_FLOW)/config.mk) \
	WORK_HOME=$(abspath $(1)) RESULTS_DIR=$(abspath $(1))/results LOG_DIR=$(abspath $(1))/logs \
	REPORTS_DIR=$(abspath $(1))/reports OBJECTS_DIR=$(abspath $(1))/objects \
	NUM_CORES=$(THREADS) PARTITION_RTL="$(2)"

# SYNTHESIS
$(PARTITION_STAMPS)/synth.hash: FORCE
	@$(HASH) $@ $(PARTITION_RTL) $(PARTITION_FLOW)/config.mk constraints/beam_partition_func.sdc

$(PARTITION_RESULTS)/1_2_yosys.v: $(PARTITION_STAMPS)/synth.hash
	$(call orfs_partition,$(PARTITION_BUILD),$(PARTITION_RTL)) clean_synth
	$(call orfs_partition,$(PARTITION_BUILD),$(PARTITION_RTL)) $(abspath $@)
	$(PYTHON) flow/scripts/cell_count.py $(PARTITION_REPORTS)/synth_stat.txt \
		$(firstword $(PARTITION_SLOW_LIBS)) | tee $(PARTITION_REPORTS)/cell_count.txt

.PHONY: partition-synth
partition-synth: $(PARTITION_RESULTS)/1_2_yosys.v

# STAGES
# Each stage reads the database before it and writes its own. A stage reruns
# when the hash of its inputs (previous database, scripts, constraints) changes.
PARTITION_ENV = PARTITION_FLOW=$(PARTITION_FLOW) PROJECT_SCRIPTS=flow/scripts \
	PARTITION_SDC=constraints/beam_partition_func.sdc REPORTS=$(PARTITION_REPORTS) RESULTS=$(PARTITION_RESULTS) \
	PARTITION_TECH_LEF="$(PARTITION_TECH_LEF)" PARTITION_CELL_LEF="$(PARTITION_CELL_LEF)" \
	PARTITION_SRAM_LEFS="$(PARTITION_SRAM_LEFS)" \
	PARTITION_SLOW_LIBS="$(PARTITION_SLOW_LIBS)" PARTITION_FAST_LIBS="$(PARTITION_FAST_LIBS)"
PARTITION_COMMON = $(PARTITION_FLOW)/load.tcl $(PARTITION_FLOW)/settings.tcl constraints/beam_partition_func.sdc

# $(1) stage, $(2) input, $(3) output database name, $(4) further inputs
define partition_stage
$$(PARTITION_STAMPS)/$(1).hash: $$(PARTITION_RESULTS)/$(2) FORCE
	@$$(HASH) $$@ $$(PARTITION_RESULTS)/$(2) $$(PARTITION_FLOW)/$(1).tcl $$(PARTITION_COMMON) $(4)

$$(PARTITION_RESULTS)/$(3): $$(PARTITION_STAMPS)/$(1).hash
	@mkdir -p $$(PARTITION_LOGS) $$(PARTITION_REPORTS)
	$$(PARTITION_ENV) INPUT=$$(PARTITION_RESULTS)/$(2) OUTPUT=$$@ \
		$$(OPENROAD) $$(PARTITION_FLOW)/$(1).tcl > $$(PARTITION_LOGS)/$(basename $(3)).log 2>&1 \
		|| (tail -20 $$(PARTITION_LOGS)/$(basename $(3)).log; exit 1)
	@grep -h "^[a-z_]*: " $$(PARTITION_LOGS)/$(basename $(3)).log || true

.PHONY: partition-$(1)
partition-$(1): $$(PARTITION_RESULTS)/$(3)
endef

$(eval $(call partition_stage,floorplan,1_2_yosys.v,2_1_floorplan.odb,flow/scripts/scan.tcl))
$(eval $(call partition_stage,macro_place,2_1_floorplan.odb,2_2_macro_place.odb))
$(eval $(call partition_stage,pin_place,2_2_macro_place.odb,2_3_pin_place.odb))
$(eval $(call partition_stage,scan_replace,2_3_pin_place.odb,2_4_scan_replace.odb,flow/scripts/scan.tcl))
$(eval $(call partition_stage,power_grid,2_4_scan_replace.odb,2_5_power_grid.odb))
$(eval $(call partition_stage,global_place,2_5_power_grid.odb,3_1_global_place.odb))
$(eval $(call partition_stage,scan_stitch,3_1_global_place.odb,3_2_scan_stitch.odb,flow/scripts/scan.tcl))
$(eval $(call partition_stage,repair_design,3_2_scan_stitch.odb,3_3_repair_design.odb))
$(eval $(call partition_stage,detail_place,3_3_repair_design.odb,3_4_placed.odb))

.PHONY: partition-place
partition-place: partition-detail_place

# ==============================================================================
# OTHER LEVELS
# ==============================================================================
ifneq ($(wildcard flow/beam_engine/flow.mk),)
include flow/beam_engine/flow.mk
endif
