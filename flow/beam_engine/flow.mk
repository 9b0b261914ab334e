# Relative to the project's root, so that the partition's own rules (in the
# root Makefile) build these views when they are out of date.
TOP_PARTITION_ABSTRACT ?= build/beam_partition/abstract
include $(dir $(lastword $(MAKEFILE_LIST)))views.mk

TOP_FLOW_DIR := $(TOP_ROOT)/flow/beam_engine
TOP_BUILD ?= $(TOP_ROOT)/build/beam_engine
TOP_RESULTS = $(TOP_BUILD)/results
TOP_LOGS = $(TOP_BUILD)/logs
TOP_REPORTS = $(TOP_BUILD)/reports
TOP_STAMPS = $(TOP_BUILD)/stamps
TOP_CPUS ?= 8-11
TOP_THREADS ?= 4
TOP_SDC_FILES = $(TOP_ROOT)/constraints/beam_engine_func.sdc $(TOP_ROOT)/constraints/beam_engine_shift.sdc

TOP_ORFS = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk WORK_HOME=$(TOP_BUILD) \
	RESULTS_DIR=$(TOP_RESULTS) LOG_DIR=$(TOP_LOGS) REPORTS_DIR=$(TOP_REPORTS) \
	OBJECTS_DIR=$(TOP_BUILD)/objects NUM_CORES=$(TOP_THREADS) \
	TOP_RTL_FILES="$(TOP_RTL_FILES)" TOP_PARTITION_ABSTRACT=$(abspath $(TOP_PARTITION_ABSTRACT))

TOP_OPENROAD = cd $(TOP_ROOT) && env TOP_RESULTS=$(TOP_RESULTS) TOP_REPORTS=$(TOP_REPORTS) \
	TOP_PLATFORM_DIR=$(TOP_PLATFORM_DIR) TOP_SLOW_LIBS="$(TOP_SLOW_LIBS)" TOP_FAST_LIBS="$(TOP_FAST_LIBS)" \
	TOP_SDC=$(TOP_ROOT)/constraints/beam_engine_func.sdc \
	taskset -c $(TOP_CPUS) openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

.PHONY: top-force
top-force:

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes. Each stamp holds their
# checksums and is rewritten only when these differ, so its date moves only then.
define top_stamp
$(TOP_STAMPS)/$(1).sha: $(2) top-force
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# SYNTHESIS
$(eval $(call top_stamp,synth,$(TOP_RTL_FILES) $(TOP_SDC_FILES) $(TOP_FLOW_DIR)/config.mk $(TOP_FLOW_DIR)/synth_blackbox.tcl \
	$(TOP_FLOW_DIR)/views.mk $(TOP_SLOW_LIBS) $(TOP_FAST_LIBS) $(TOP_TYP_MACRO_LIBS) $(TOP_MACRO_LEFS),$(TOP_RTL_FILES)))

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_STAMPS)/synth.sha
	@mkdir -p $(TOP_LOGS)
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) $@

$(TOP_RESULTS)/1_synth.odb: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_ORFS) synth

# OWN STAGES
# $(1) stage script, $(2) input database, $(3) output database, $(4) further inputs
define top_stage
$(call top_stamp,$(1),$(TOP_FLOW_DIR)/$(1).tcl $(TOP_FLOW_DIR)/common.tcl $(TOP_ROOT)/flow/scripts/corner_spef.tcl $(TOP_RESULTS)/$(2) $(TOP_SDC_FILES) \
	$(TOP_SLOW_LIBS) $(TOP_FAST_LIBS) $(4),)
$(TOP_RESULTS)/$(3): $(TOP_STAMPS)/$(1).sha
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	@echo "top: $(1)"
	@$(TOP_OPENROAD) $(TOP_FLOW_DIR)/$(1).tcl > $(TOP_LOGS)/$(1).log 2>&1 || \
		{ tail -n 30 $(TOP_LOGS)/$(1).log; echo "top: $(1) failed, see $(TOP_LOGS)/$(1).log"; exit 1; }
	@test -f $$@ || { echo "top: $(1) wrote no $(3)"; exit 1; }
endef

$(eval $(call top_stage,floorplan,1_synth.odb,2_1_floorplan.odb))
$(eval $(call top_stage,macro_place,2_1_floorplan.odb,2_2_macro_place.odb))
$(eval $(call top_stage,pin_place,2_2_macro_place.odb,2_3_pin_place.odb))
$(eval $(call top_stage,scan_replace,2_3_pin_place.odb,2_4_scan_replace.odb))
$(eval $(call top_stage,pdn,2_4_scan_replace.odb,2_5_pdn.odb))
$(eval $(call top_stage,global_place,2_5_pdn.odb,3_1_global_place.odb))
$(eval $(call top_stage,scan_stitch,3_1_global_place.odb,3_2_scan_stitch.odb))
$(eval $(call top_stage,resize,3_2_scan_stitch.odb,3_3_resize.odb,$(TOP_ROOT)/flow/scripts/rows.tcl $(TOP_ROOT)/flow/scripts/ties.tcl $(TOP_ROOT)/flow/scripts/spares.tcl))
$(eval $(call top_stage,detail_place,3_3_resize.odb,3_4_detail_place.odb))

.PHONY: top-synth top-floorplan top-macro-place top-pin-place top-scan-replace top-pdn \
	top-global-place top-scan-stitch top-resize top-place
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_1_floorplan.odb
top-macro-place: $(TOP_RESULTS)/2_2_macro_place.odb
top-pin-place: $(TOP_RESULTS)/2_3_pin_place.odb
top-scan-replace: $(TOP_RESULTS)/2_4_scan_replace.odb
top-pdn: $(TOP_RESULTS)/2_5_pdn.odb
top-global-place: $(TOP_RESULTS)/3_1_global_place.odb
top-scan-stitch: $(TOP_RESULTS)/3_2_scan_stitch.odb
top-resize: $(TOP_RESULTS)/3_3_resize.odb
top-place: $(TOP_RESULTS)/3_4_detail_place.odb

# ROUTING STAGES
# These read stage_setup.tcl too. Global and detailed routing and the stages
# after them have their own cores and threads, so that they can run beside
# other work. The resizer's choices at global route follow the thread count,
# so a rebuild must keep TOP_ROUTE_THREADS.
TOP_ROUTE_CPUS ?= 0-7
TOP_ROUTE_THREADS ?= 8

# $(1) stage script, $(2) input database, $(3) output database, $(4) openroad
# command, $(5) further scripts that the stage runs
define top_routing_stage
$(call top_stamp,$(1),$(TOP_FLOW_DIR)/$(1).tcl $(TOP_FLOW_DIR)/stage_setup.tcl $(TOP_FLOW_DIR)/common.tcl $(TOP_ROOT)/flow/scripts/corner_spef.tcl \
	$(5) $(TOP_RESULTS)/$(2) $(TOP_SDC_FILES) $(TOP_SLOW_LIBS) $(TOP_FAST_LIBS),)
$(TOP_RESULTS)/$(3): $(TOP_STAMPS)/$(1).sha
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	@echo "top: $(1)"
	@rm -f $$@
	@$(4) $(TOP_FLOW_DIR)/$(1).tcl > $(TOP_LOGS)/$(1).log 2>&1 || \
		{ tail -n 30 $(TOP_LOGS)/$(1).log; echo "top: $(1) failed, see $(TOP_LOGS)/$(1).log"; exit 1; }
	@test -f $$@ || { echo "top: $(1) wrote no $(3)"; exit 1; }
	@grep -h "^$(1): " $(TOP_LOGS)/$(1).log || true
endef

TOP_ROUTE_OPENROAD = $(subst -c $(TOP_CPUS) openroad -no_init -no_splash -threads $(TOP_THREADS),-c $(TOP_ROUTE_CPUS) openroad -no_init -no_splash -threads $(TOP_ROUTE_THREADS),$(TOP_OPENROAD))

$(eval $(call top_routing_stage,clock_tree,3_4_detail_place.odb,4_1_cts.odb,$(TOP_OPENROAD),$(TOP_FLOW_DIR)/check_clock_tree.tcl))
$(eval $(call top_routing_stage,global_route,4_1_cts.odb,5_1_global_route.odb,$(TOP_ROUTE_OPENROAD),$(TOP_FLOW_DIR)/antenna_diodes.tcl \
	$(TOP_FLOW_DIR)/partition_budgets.tcl $(TOP_ROOT)/flow/scripts/rows.tcl $(TOP_ROOT)/flow/scripts/ties.tcl \
	$(TOP_ROOT)/flow/scripts/spares.tcl))
$(eval $(call top_routing_stage,detail_route,5_1_global_route.odb,5_2_route.odb,$(TOP_ROUTE_OPENROAD)))
$(eval $(call top_routing_stage,eco,5_2_route.odb,5_2_eco.odb,$(TOP_ROUTE_OPENROAD),$(TOP_FLOW_DIR)/extract.tcl \
	$(TOP_FLOW_DIR)/partition_budgets.tcl $(TOP_ROOT)/flow/scripts/rows.tcl $(TOP_ROOT)/flow/scripts/tie_capacitance.tcl))
$(eval $(call top_routing_stage,fill,5_2_eco.odb,5_3_fill.odb,$(TOP_ROUTE_OPENROAD)))
$(eval $(call top_routing_stage,final,5_3_fill.odb,6_final.odb,$(TOP_ROUTE_OPENROAD)))

# The final stage writes its DEF, netlist and SPEF beside the database.
$(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef: $(TOP_RESULTS)/6_final.odb
	@test -f $@ || { echo "$@ is missing: remove $< and make it again"; exit 1; }

# GDS
# The routed DEF streamed with the kit's layer map, with the cells, the SRAMs
# and the routed partition taken from their GDS.
TOP_LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
TOP_CELL_GDS = $(TOP_PLATFORM_DIR)/gds/sg13g2_stdcell.gds
TOP_SRAM_GDS = $(TOP_SRAM_DIR)/gds/$(TOP_SRAM).gds
TOP_PARTITION_GDS ?= $(TOP_ROOT)/build/beam_partition/results/6_final.gds

$(eval $(call top_stamp,gds,$(TOP_RESULTS)/6_final.def $(TOP_FLOW_DIR)/merge_gds.py $(TOP_CELL_GDS) $(TOP_SRAM_GDS) \
	$(TOP_PARTITION_GDS) $(TOP_MACRO_LEFS),))

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/gds.sha
	@echo "top: gds"
	@$$PYTHON_EXE $(TOP_FLOW_DIR)/merge_gds.py $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final_part.gds --top beam_engine --map $(TOP_LAYER_MAP) \
		$(foreach lef,$(TOP_PLATFORM_DIR)/lef/sg13g2_tech.lef $(TOP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TOP_MACRO_LEFS),--lef $(abspath $(lef))) \
		$(foreach gds,$(TOP_CELL_GDS) $(TOP_SRAM_GDS) $(TOP_PARTITION_GDS),--cells $(abspath $(gds))) \
		> $(TOP_LOGS)/6_final_gds.log 2>&1 || { tail -n 20 $(TOP_LOGS)/6_final_gds.log; exit 1; }
	@mv $(TOP_RESULTS)/6_final_part.gds $@
	@tail -n 1 $(TOP_LOGS)/6_final_gds.log

# PICTURE OF THE ROUTED TOP
$(eval $(call top_stamp,image_routed,$(TOP_RESULTS)/6_final.def $(TOP_FLOW_DIR)/layout_image.py $(TOP_MACRO_LEFS),))

$(TOP_REPORTS)/6_final.png: $(TOP_STAMPS)/image_routed.sha
	$$PYTHON_EXE $(TOP_FLOW_DIR)/layout_image.py $(TOP_RESULTS)/6_final.def $@ --width 900 \
		$(foreach lef,$(TOP_PLATFORM_DIR)/lef/sg13g2_tech.lef $(TOP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TOP_MACRO_LEFS),--lef $(abspath $(lef)))

.PHONY: top-cts top-global-route top-detail-route top-eco top-fill top-final top-gds top-route top-image-routed
top-cts: $(TOP_RESULTS)/4_1_cts.odb
top-global-route: $(TOP_RESULTS)/5_1_global_route.odb
top-detail-route: $(TOP_RESULTS)/5_2_route.odb
top-eco: $(TOP_RESULTS)/5_2_eco.odb
top-fill: $(TOP_RESULTS)/5_3_fill.odb
top-final: $(TOP_RESULTS)/6_final.odb
top-gds: $(TOP_RESULTS)/6_final.gds
top-route: top-gds
top-image-routed: $(TOP_REPORTS)/6_final.png

# TRIAL GLOBAL ROUTE OF THE PLACED TOP
$(eval $(call top_stamp,route_trial,$(TOP_FLOW_DIR)/route_trial.tcl $(TOP_FLOW_DIR)/common.tcl $(TOP_ROOT)/flow/scripts/corner_spef.tcl \
	$(TOP_RESULTS)/3_4_detail_place.odb $(TOP_SDC_FILES) $(TOP_SLOW_LIBS) $(TOP_FAST_LIBS),))

$(TOP_REPORTS)/3_5_route_trial.log: $(TOP_STAMPS)/route_trial.sha
	@echo "top: route_trial"
	@$(TOP_OPENROAD) $(TOP_FLOW_DIR)/route_trial.tcl > $@.part 2>&1 || { tail -n 30 $@.part; exit 1; }
	@mv $@.part $@
	@grep -A 9 "GRT-0096" $@

.PHONY: top-route-trial
top-route-trial: $(TOP_REPORTS)/3_5_route_trial.log

# TIMING AND PICTURE OF THE PLACED TOP
$(eval $(call top_stamp,image,$(TOP_RESULTS)/3_4_detail_place.odb $(TOP_FLOW_DIR)/layout_image.py $(TOP_MACRO_LEFS),))

$(TOP_REPORTS)/3_4_detail_place.png: $(TOP_STAMPS)/image.sha
	@mkdir -p $(TOP_REPORTS)
	cd $(TOP_ROOT) && echo "read_db $(TOP_RESULTS)/3_4_detail_place.odb; write_def $(TOP_RESULTS)/3_4_detail_place.def" \
		> $(TOP_BUILD)/write_def.tcl && openroad -no_init -no_splash -exit $(TOP_BUILD)/write_def.tcl > $(TOP_LOGS)/write_def.log 2>&1
	$$PYTHON_EXE $(TOP_FLOW_DIR)/layout_image.py $(TOP_RESULTS)/3_4_detail_place.def $@ --width 900 \
		$(foreach lef,$(TOP_PLATFORM_DIR)/lef/sg13g2_tech.lef $(TOP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TOP_MACRO_LEFS),--lef $(abspath $(lef)))

.PHONY: top-image
top-image: $(TOP_REPORTS)/3_4_detail_place.png

# CHECKS
.PHONY: top-check-floorplan top-early top-early-synth top-signoff
top-check-floorplan: $(TOP_RESULTS)/3_4_detail_place.odb
	cd $(TOP_ROOT) && CHECK_DB=$(TOP_RESULTS)/3_4_detail_place.odb CHECK_COMMON=$(TOP_FLOW_DIR)/common.tcl \
		openroad -no_init -no_splash -exit $(TOP_FLOW_DIR)/check_floorplan_top.tcl > $(TOP_REPORTS)/check_floorplan_top.txt; \
		status=$$?; grep -e "^PASS" -e "^FAIL" -e "^CHECK" $(TOP_REPORTS)/check_floorplan_top.txt; exit $$status

# CONTINUOUS INTEGRATION
# CI has no routed partition, so its top netlist takes the partition as a
# black box from its RTL, in a build folder of its own, and the early sign-off
# reads that netlist.
TOP_CI_BUILD := $(TOP_ROOT)/build/beam_engine_ci

top-early-synth:
	@$(MAKE) --no-print-directory -C $(TOP_ROOT) TOP_BUILD=$(TOP_CI_BUILD) TOP_PARTITION_ABSTRACT= \
		$(TOP_CI_BUILD)/results/1_2_yosys.v
	cd $(TOP_ROOT) && signoff run signoff/beam_engine.toml --early $(TOP_CI_BUILD)/results/1_2_yosys.v \
		--out $(TOP_CI_BUILD)/signoff_early

ci: top-early-synth

# Every check in both modes on the routed top. The levels check reads the
# partition's own whole run (partition-signoff), named in the configuration.
top-signoff: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/1_2_yosys.v
	cd $(TOP_ROOT) && taskset -c $(TOP_ROUTE_CPUS) signoff run signoff/beam_engine.toml -j $(TOP_ROUTE_THREADS) --record \
		--out $(TOP_BUILD)/signoff_full

