# ==============================================================================
# PARTITION BOUNDARY TIMING OF THE TOP
# ==============================================================================
# The top's worst setup at slow and hold at fast on paths into the partitions'
# inputs and out of their outputs, through the partition's timing views, in
# both modes. The routed database and SPEF are read as they stand. The views
# default to the abstract's, which sign-off reads. BOUNDARY_VIEWS names another
# folder of them, such as flow/beam_engine/partition_views.
BOUNDARY_BUILD ?= build/boundary
BOUNDARY_DB ?= $(ECO2_RESULTS)/6_final.odb
BOUNDARY_SPEF ?= $(ECO2_RESULTS)/6_final.spef
BOUNDARY_VIEWS ?= $(PARTITION_ABSTRACT)
BOUNDARY_LIBS = $(filter-out %/beam_partition_$(1).lib,$(TOP_$(2)_LIBS)) $(abspath $(BOUNDARY_VIEWS))/beam_partition_$(1).lib

.PHONY: top-boundary-timing
top-boundary-timing:
	@mkdir -p $(BOUNDARY_BUILD)
	@rm -f $(BOUNDARY_BUILD)/boundary.txt
	@for mode in func shift; do \
		env TOP_PLATFORM_DIR=$(TOP_PLATFORM_DIR) TOP_SLOW_LIBS="$(call BOUNDARY_LIBS,slow,SLOW)" \
			TOP_FAST_LIBS="$(call BOUNDARY_LIBS,fast,FAST)" TOP_SDC=constraints/beam_engine_$$mode.sdc \
			BOUNDARY_DB=$(BOUNDARY_DB) BOUNDARY_SPEF=$(BOUNDARY_SPEF) BOUNDARY_MODE=$$mode \
			BOUNDARY_OUTPUT=$(BOUNDARY_BUILD)/$$mode.txt \
			taskset -c $(TOP_CPUS) openroad -no_init -no_splash -threads 1 -exit flow/scripts/boundary_timing.tcl \
			> $(BOUNDARY_BUILD)/$$mode.log 2>&1 || { tail -n 20 $(BOUNDARY_BUILD)/$$mode.log; exit 1; }; \
		cat $(BOUNDARY_BUILD)/$$mode.txt >> $(BOUNDARY_BUILD)/boundary.txt; \
	done
	@grep -h "max_clock_tree_path" -A6 $(BOUNDARY_VIEWS)/beam_partition_slow.lib $(BOUNDARY_VIEWS)/beam_partition_fast.lib \
		| grep -o 'values("[-0-9.]*")' | tr '\n' ' ' | sed 's/^/boundary views insertion slow rise fall, fast rise fall: /' \
		| tee -a $(BOUNDARY_BUILD)/boundary.txt; echo
	@cat $(BOUNDARY_BUILD)/boundary.txt
