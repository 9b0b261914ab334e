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
# $(1) stage script, $(2) input database, $(3) output database
define top_stage
$(call top_stamp,$(1),$(TOP_FLOW_DIR)/$(1).tcl $(TOP_FLOW_DIR)/common.tcl $(TOP_RESULTS)/$(2) $(TOP_SDC_FILES) \
	$(TOP_SLOW_LIBS) $(TOP_FAST_LIBS),)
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
$(eval $(call top_stage,resize,3_2_scan_stitch.odb,3_3_resize.odb))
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

# TRIAL GLOBAL ROUTE OF THE PLACED TOP
$(eval $(call top_stamp,route_trial,$(TOP_FLOW_DIR)/route_trial.tcl $(TOP_FLOW_DIR)/common.tcl \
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
.PHONY: top-check-floorplan top-early top-early-synth
top-check-floorplan: $(TOP_RESULTS)/3_4_detail_place.odb
	cd $(TOP_ROOT) && CHECK_DB=$(TOP_RESULTS)/3_4_detail_place.odb CHECK_COMMON=$(TOP_FLOW_DIR)/common.tcl \
		openroad -no_init -no_splash -exit $(TOP_FLOW_DIR)/check_floorplan_top.tcl > $(TOP_REPORTS)/check_floorplan_top.txt; \
		status=$$?; grep -e "^PASS" -e "^FAIL" -e "^CHECK" $(TOP_REPORTS)/check_floorplan_top.txt; exit $$status

top-early: $(TOP_RESULTS)/3_4_detail_place.odb
	cd $(TOP_ROOT) && taskset -c $(TOP_CPUS) signoff run signoff/beam_engine.toml --early $< --out $(TOP_BUILD)/signoff_early

# In CI the top is synthesised, not placed, with the partition as a black box
# from its RTL, so that CI need not route the partition for its views.
TOP_CI_BUILD = $(TOP_ROOT)/build/beam_engine_ci

top-early-synth:
	$(MAKE) --no-print-directory -f $(TOP_FLOW_DIR)/flow.mk TOP_BUILD=$(TOP_CI_BUILD) TOP_PARTITION_ABSTRACT= \
		$(TOP_CI_BUILD)/results/1_2_yosys.v
	cd $(TOP_ROOT) && taskset -c $(TOP_CPUS) signoff run signoff/beam_engine.toml --early $(TOP_CI_BUILD)/results/1_2_yosys.v \
		--out $(TOP_CI_BUILD)/signoff_early

ci: top-early-synth
