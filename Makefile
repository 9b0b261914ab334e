THREADS := 8
PYTHON := python3
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
HASH := $(PYTHON) flow/scripts/stage_hash.py

# Stamps and trial packages are kept, so that content hashes decide what reruns.
.SECONDARY:

.PHONY: all ci FORCE
all: partition-final partition-abstract

# Other levels add their own prerequisites to ci.
ci: partition-timing partition-check partition-early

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
	@$(HASH) $@ $(PARTITION_RTL) $(PARTITION_FLOW)/config.mk $(PARTITION_FLOW)/views.mk

$(PARTITION_RESULTS)/1_2_yosys.v: $(PARTITION_STAMPS)/synth.hash
	$(call orfs_partition,$(PARTITION_BUILD),$(PARTITION_RTL)) clean_synth
	$(call orfs_partition,$(PARTITION_BUILD),$(PARTITION_RTL)) $(abspath $@)
	$(PYTHON) flow/scripts/cell_count.py $(PARTITION_REPORTS)/synth_stat.txt \
		$(firstword $(PARTITION_SLOW_LIBS)) | tee $(PARTITION_REPORTS)/cell_count.txt

.PHONY: partition-synth
partition-synth: $(PARTITION_RESULTS)/1_2_yosys.v

# TAP COUNT TRIALS
# The partition is synthesised at every tap count that the plan allows, from a
# copy of the package with TAPS changed, to pick the one nearest the planned size.
PARTITION_TAPS := 3 4 5 6
PARTITION_TRIALS := $(PARTITION_BUILD)/taps

$(PARTITION_TRIALS)/%/beam_pkg.sv: rtl/beam_pkg.sv
	@mkdir -p $(dir $@)
	sed -E 's/(localparam int TAPS = )[0-9]+;/\1$*;/' $< > $@
	grep -q "localparam int TAPS = $*;" $@

$(PARTITION_TRIALS)/%/inputs.hash: $(PARTITION_TRIALS)/%/beam_pkg.sv FORCE
	@$(HASH) $@ $< $(filter-out rtl/beam_pkg.sv,$(PARTITION_RTL)) $(PARTITION_FLOW)/config.mk \
		$(PARTITION_FLOW)/views.mk

$(PARTITION_TRIALS)/%/cell_count.txt: $(PARTITION_TRIALS)/%/inputs.hash
	$(call orfs_partition,$(PARTITION_TRIALS)/$*,$(patsubst rtl/beam_pkg.sv,$(PARTITION_TRIALS)/$*/beam_pkg.sv,$(PARTITION_RTL))) clean_synth
	$(call orfs_partition,$(PARTITION_TRIALS)/$*,$(patsubst rtl/beam_pkg.sv,$(PARTITION_TRIALS)/$*/beam_pkg.sv,$(PARTITION_RTL))) \
		$(abspath $(PARTITION_TRIALS)/$*/results/1_2_yosys.v) > $(PARTITION_TRIALS)/$*/synth.log 2>&1
	$(PYTHON) flow/scripts/cell_count.py $(PARTITION_TRIALS)/$*/reports/synth_stat.txt \
		$(firstword $(PARTITION_SLOW_LIBS)) > $@

.PHONY: partition-taps
partition-taps: $(foreach taps,$(PARTITION_TAPS),$(PARTITION_TRIALS)/$(taps)/cell_count.txt)
	@for taps in $(PARTITION_TAPS); do \
		echo "TAPS=$$taps $$(tr '\n' ' ' < $(PARTITION_TRIALS)/$$taps/cell_count.txt)"; \
	done | tee $(PARTITION_TRIALS)/summary.txt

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
	@echo "$(1): $$(PARTITION_RESULTS)/$(2) -> $$@"
	@$$(PARTITION_ENV) INPUT=$$(PARTITION_RESULTS)/$(2) OUTPUT=$$@ \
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
$(eval $(call partition_stage,repair_design,3_2_scan_stitch.odb,3_3_repair_design.odb,flow/scripts/rows.tcl flow/scripts/ties.tcl flow/scripts/spares.tcl))
$(eval $(call partition_stage,detail_place,3_3_repair_design.odb,3_4_placed.odb))

.PHONY: partition-place
partition-place: partition-detail_place

$(eval $(call partition_stage,clock_tree,3_4_placed.odb,4_1_cts.odb))
$(eval $(call partition_stage,global_route,4_1_cts.odb,5_1_global_route.odb,flow/scripts/rows.tcl flow/scripts/ties.tcl))
$(eval $(call partition_stage,detail_route,5_1_global_route.odb,5_2_route.odb))
$(eval $(call partition_stage,fill,5_2_route.odb,5_3_fill.odb))
$(eval $(call partition_stage,final,5_3_fill.odb,6_final.odb,flow/scripts/corner_spef.tcl))

# The final stage writes its DEF, netlist and SPEF beside the database.
$(PARTITION_RESULTS)/6_final.def $(PARTITION_RESULTS)/6_final.v $(PARTITION_RESULTS)/6_final.spef: \
		$(PARTITION_RESULTS)/6_final.odb
	@test -f $@ || { echo "$@ is missing: remove $< and make it again"; exit 1; }

.PHONY: partition-route partition-final
partition-route: partition-fill
partition-final: partition-gds partition-timing-final

# GDS
# The routed DEF streamed with the kit's layer map, with the cells and SRAMs
# taken from their GDS.
PARTITION_CELL_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds
PARTITION_LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

$(PARTITION_STAMPS)/gds.hash: $(PARTITION_RESULTS)/6_final.def FORCE
	@$(HASH) $@ $< flow/scripts/merge_gds.py

$(PARTITION_RESULTS)/6_final.gds: $(PARTITION_STAMPS)/gds.hash
	$$PYTHON_EXE flow/scripts/merge_gds.py $(PARTITION_RESULTS)/6_final.def $@ --top beam_partition \
		--map $(PARTITION_LAYER_MAP) $(foreach lef,$(PARTITION_TECH_LEF) $(PARTITION_CELL_LEF) $(PARTITION_SRAM_LEFS),--lef $(lef)) \
		$(foreach gds,$(PARTITION_CELL_GDS) $(PARTITION_SRAM_GDS),--cells $(gds)) \
		> $(PARTITION_LOGS)/6_final_gds.log 2>&1 || (tail -20 $(PARTITION_LOGS)/6_final_gds.log; exit 1)
	@tail -1 $(PARTITION_LOGS)/6_final_gds.log

.PHONY: partition-gds
partition-gds: $(PARTITION_RESULTS)/6_final.gds

# TIMING REPORTS
# Each mode in a session of its own, with the constraints as sign-off reads them.
# $(1) database without extension, $(2) parasitics (placement, global_routing or
# a SPEF), $(3) 1 once the clock tree is built, $(4) further inputs
define partition_timing
$$(PARTITION_STAMPS)/timing_$(1).hash: $$(PARTITION_RESULTS)/$(1).odb $(4) FORCE
	@$$(HASH) $$@ $$(PARTITION_RESULTS)/$(1).odb $(4) $$(PARTITION_FLOW)/report_timing.tcl $$(PARTITION_FLOW)/settings.tcl \
		flow/scripts/corner_spef.tcl \
		constraints/beam_partition_func.sdc constraints/beam_partition_shift.sdc

$$(PARTITION_REPORTS)/$(1)_figures.txt: $$(PARTITION_STAMPS)/timing_$(1).hash
	@rm -f $$@.part
	@for mode in func shift; do \
		$$(PARTITION_ENV) INPUT=$$(PARTITION_RESULTS)/$(1).odb STAGE=$(1) MODE=$$$$mode FIGURES=$$@.part \
		MODE_SDC=constraints/beam_partition_$$$$mode.sdc PARASITICS=$(2) CLOCK_TREE_BUILT=$(3) \
		$$(OPENROAD) $$(PARTITION_FLOW)/report_timing.tcl > $$(PARTITION_LOGS)/$(1)_timing_$$$$mode.log 2>&1 \
		|| { tail -20 $$(PARTITION_LOGS)/$(1)_timing_$$$$mode.log; exit 1; }; \
	done
	mv $$@.part $$@
	@cat $$@
endef

$(eval $(call partition_timing,3_4_placed,placement,0))
$(eval $(call partition_timing,4_1_cts,placement,1))
$(eval $(call partition_timing,5_1_global_route,global_routing,1))
$(eval $(call partition_timing,6_final,$(PARTITION_RESULTS)/6_final.spef,1,$(PARTITION_RESULTS)/6_final.spef))

.PHONY: partition-timing partition-timing-cts partition-timing-route partition-timing-final
partition-timing: $(PARTITION_REPORTS)/3_4_placed_figures.txt
partition-timing-cts: $(PARTITION_REPORTS)/4_1_cts_figures.txt
partition-timing-route: $(PARTITION_REPORTS)/5_1_global_route_figures.txt
partition-timing-final: $(PARTITION_REPORTS)/6_final_figures.txt

# LAYOUT PICTURE
$(PARTITION_STAMPS)/image.hash: $(PARTITION_RESULTS)/3_4_placed.odb FORCE
	@$(HASH) $@ $< $(PARTITION_FLOW)/write_def.tcl flow/scripts/layout_image.py

$(PARTITION_REPORTS)/3_4_placed.png: $(PARTITION_STAMPS)/image.hash
	INPUT=$(PARTITION_RESULTS)/3_4_placed.odb OUTPUT=$(PARTITION_RESULTS)/3_4_placed.def \
		$(OPENROAD) $(PARTITION_FLOW)/write_def.tcl \
		> $(PARTITION_LOGS)/3_4_placed_def.log 2>&1 || (tail -20 $(PARTITION_LOGS)/3_4_placed_def.log; exit 1)
	$$PYTHON_EXE flow/scripts/layout_image.py $(PARTITION_RESULTS)/3_4_placed.def $@ \
		$(foreach lef,$(PARTITION_TECH_LEF) $(PARTITION_CELL_LEF) $(PARTITION_SRAM_LEFS),--lef $(lef))

$(PARTITION_STAMPS)/image_routed.hash: $(PARTITION_RESULTS)/6_final.def FORCE
	@$(HASH) $@ $< flow/scripts/layout_image.py

$(PARTITION_REPORTS)/6_final.png: $(PARTITION_STAMPS)/image_routed.hash
	$$PYTHON_EXE flow/scripts/layout_image.py $(PARTITION_RESULTS)/6_final.def $@ \
		$(foreach lef,$(PARTITION_TECH_LEF) $(PARTITION_CELL_LEF) $(PARTITION_SRAM_LEFS),--lef $(lef))

.PHONY: partition-image
partition-image: $(PARTITION_REPORTS)/3_4_placed.png $(PARTITION_REPORTS)/6_final.png

# FLOORPLAN AND SCAN CHECK
.PHONY: partition-check
partition-check: $(PARTITION_RESULTS)/3_4_placed.odb
	CHECK_DB=$(PARTITION_RESULTS)/3_4_placed.odb CHECK_SETTINGS=$(PARTITION_FLOW)/settings.tcl \
	CHECK_FLOORPLAN_REPORT=$(PARTITION_REPORTS)/floorplan.txt CHECK_CHAINS_REPORT=$(PARTITION_REPORTS)/scan_chains.txt \
		$(OPENROAD) flow/scripts/check_floorplan.tcl

# EARLY SIGN-OFF
.PHONY: partition-early
partition-early: $(PARTITION_RESULTS)/3_4_placed.odb
	signoff run signoff/beam_partition.toml --early $< --out $(PARTITION_BUILD)/signoff_early

# ABSTRACT
# The LEF and the timing views come from the routed partition. Each view is
# written in a session with its corner alone and the routed layout's SPEF
# scaled to that corner.
PARTITION_ABSTRACT := $(PARTITION_BUILD)/abstract

$(PARTITION_STAMPS)/abstract_lef.hash: $(PARTITION_RESULTS)/6_final.odb FORCE
	@$(HASH) $@ $< $(PARTITION_FLOW)/abstract_lef.tcl $(PARTITION_CELL_LEF) $(PARTITION_SRAM_LEFS)

$(PARTITION_ABSTRACT)/beam_partition.lef: $(PARTITION_STAMPS)/abstract_lef.hash
	@mkdir -p $(PARTITION_ABSTRACT)
	INPUT=$(PARTITION_RESULTS)/6_final.odb OUTPUT=$@ ANTENNA_LEFS="$(PARTITION_CELL_LEF) $(PARTITION_SRAM_LEFS)" \
		$(OPENROAD) $(PARTITION_FLOW)/abstract_lef.tcl > $(PARTITION_LOGS)/abstract_lef.log 2>&1 \
		|| (tail -20 $(PARTITION_LOGS)/abstract_lef.log; exit 1)

# The views' constraints drop the driving cell, which write_timing_model would
# add into every arc, and the case analysis, so that the scan arcs are kept.
$(PARTITION_STAMPS)/model_sdc.hash: FORCE
	@$(HASH) $@ constraints/beam_partition_func.sdc

$(PARTITION_ABSTRACT)/beam_partition_model.sdc: $(PARTITION_STAMPS)/model_sdc.hash
	@mkdir -p $(PARTITION_ABSTRACT)
	grep -v -e set_driving_cell -e set_case_analysis constraints/beam_partition_func.sdc > $@

PARTITION_LIBS_slow = $(PARTITION_SLOW_LIBS)
PARTITION_LIBS_fast = $(PARTITION_FAST_LIBS)
PARTITION_LIBS_typ = $(PARTITION_TYP_LIBS)

define partition_model
$$(PARTITION_STAMPS)/model_$(1).hash: $$(PARTITION_RESULTS)/6_final.odb $$(PARTITION_RESULTS)/6_final.spef \
		$$(PARTITION_ABSTRACT)/beam_partition_model.sdc FORCE
	@$$(HASH) $$@ $$(PARTITION_RESULTS)/6_final.odb $$(PARTITION_RESULTS)/6_final.spef \
		$$(PARTITION_ABSTRACT)/beam_partition_model.sdc $$(PARTITION_FLOW)/timing_model.tcl flow/scripts/corner_spef.tcl

$$(PARTITION_ABSTRACT)/beam_partition_$(1).lib: $$(PARTITION_STAMPS)/model_$(1).hash
	@echo "timing model $(1): $$@"
	@PROJECT_SCRIPTS=flow/scripts CORNER=$(1) CORNER_LIBS="$$(PARTITION_LIBS_$(1))" INPUT=$$(PARTITION_RESULTS)/6_final.odb \
		SPEF=$$(PARTITION_RESULTS)/6_final.spef MODEL_SDC=$$(PARTITION_ABSTRACT)/beam_partition_model.sdc OUTPUT=$$@ \
		$$(OPENROAD) $$(PARTITION_FLOW)/timing_model.tcl > $$(PARTITION_LOGS)/timing_model_$(1).log 2>&1 \
		|| (tail -20 $$(PARTITION_LOGS)/timing_model_$(1).log; exit 1)
endef
$(foreach corner,slow fast typ,$(eval $(call partition_model,$(corner))))

.PHONY: partition-abstract-lef partition-abstract-lib partition-abstract
partition-abstract-lef: $(PARTITION_ABSTRACT)/beam_partition.lef
partition-abstract-lib: $(foreach corner,slow fast typ,$(PARTITION_ABSTRACT)/beam_partition_$(corner).lib)
partition-abstract: partition-abstract-lef partition-abstract-lib

# PIN MAP
# The committed pin map is written from the routed partition.
$(PARTITION_STAMPS)/pins.hash: $(PARTITION_RESULTS)/6_final.odb FORCE
	@$(HASH) $@ $< flow/scripts/pin_map.tcl

doc/partition_pins.rst: $(PARTITION_STAMPS)/pins.hash
	INPUT=$(PARTITION_RESULTS)/6_final.odb OUTPUT=$@ $(OPENROAD) flow/scripts/pin_map.tcl \
		> $(PARTITION_LOGS)/pin_map.log 2>&1 || (tail -20 $(PARTITION_LOGS)/pin_map.log; exit 1)

.PHONY: partition-pins
partition-pins: doc/partition_pins.rst

# SIGN-OFF
# Every check in both modes, on the routed partition. It takes a while.
.PHONY: partition-signoff
partition-signoff: $(PARTITION_RESULTS)/6_final.odb $(PARTITION_RESULTS)/6_final.gds $(PARTITION_RESULTS)/1_2_yosys.v
	signoff run signoff/beam_partition.toml --record --out $(PARTITION_BUILD)/signoff_full

# ==============================================================================
# OTHER LEVELS
# ==============================================================================
ifneq ($(wildcard flow/beam_engine/flow.mk),)
include flow/beam_engine/flow.mk
endif
ifneq ($(wildcard flow/flat.mk),)
include flow/flat.mk
endif
include tests/verify.mk
include flow/signoff.mk
include flow/handoff.mk
include flow/clock_report.mk
include flow/boundary.mk
include flow/antenna.mk
include flow/power.mk
include flow/ties_check.mk
include flow/eco2.mk
-include tests/eco2.mk

# ==============================================================================
# SCAN
# ==============================================================================
# Shift simulation of every chain in Icarus. The expected chain lengths are
# traced in each database, the partition's chains counted into the top's. The
# databases and netlists are read as they stand: a missing one fails the
# target, which never starts the layout flow.
SCAN_BUILD := build/scan
SCAN_CHAINS := 4
SCAN_OPENROAD := openroad -no_init -no_splash -exit -threads 2
SCAN_TRACE := tests/scan/chain_lengths.tcl
SCAN_SIM := tests/scan/run_scan_shift.py tests/scan/scan_shift_tb.sv
SCAN_PARTITION_DB := $(PARTITION_RESULTS)/6_final.odb
SCAN_PARTITION_NETLIST := $(PARTITION_RESULTS)/6_final.v

# The newest placed or routed database of the top.
SCAN_TOP_RESULTS := $(or $(TOP_RESULTS),build/beam_engine/results)
SCAN_TOP_DB := $(firstword $(wildcard $(SCAN_TOP_RESULTS)/6_final.odb $(SCAN_TOP_RESULTS)/3_4_detail_place.odb))

# $(1) run name, $(2) netlists, top first, $(3) top module, $(4) chain report
define scan_sim
$(SCAN_BUILD)/$(1)/sim.hash: $(4) FORCE
	@$$(HASH) $$@ $(2) $(4) $(SCAN_SIM)

$(SCAN_BUILD)/$(1)/result.txt: $(SCAN_BUILD)/$(1)/sim.hash
	@rm -f $$@
	@$(PYTHON) tests/scan/run_scan_shift.py $(foreach netlist,$(2),--netlist $(netlist)) --top $(3) \
		--chains $(SCAN_CHAINS) --lengths $(4) --work $(SCAN_BUILD)/$(1) > $$@.part 2>&1 \
		|| { grep -v "^shift" $$@.part | tail -n 40; exit 1; }
	@grep -q "^SCAN SHIFT PASS" $$@.part && mv $$@.part $$@
endef

# PARTITION
$(SCAN_BUILD)/partition/lengths.hash: FORCE
	@$(HASH) $@ $(SCAN_PARTITION_DB) $(SCAN_TRACE)

$(SCAN_BUILD)/partition/chains.txt: $(SCAN_BUILD)/partition/lengths.hash
	@mkdir -p $(@D)
	@SCAN_DB=$(SCAN_PARTITION_DB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_REPORT=$@ \
		$(SCAN_OPENROAD) $(SCAN_TRACE) > $(@D)/chains.log 2>&1 || { tail -5 $(@D)/chains.log; exit 1; }
	@grep "^chain" $@

$(eval $(call scan_sim,partition,$(SCAN_PARTITION_NETLIST),beam_partition,$(SCAN_BUILD)/partition/chains.txt))

.PHONY: partition-scan-sim
partition-scan-sim: $(SCAN_BUILD)/partition/result.txt
	@grep -E "^(chain|time|SCAN)" $<

# TOP
# The top's netlist is written from the same database that its lengths come
# from, and the partitions inside it are the partition's routed netlist.
.PHONY: top-scan-db
top-scan-db:
	@test -n "$(SCAN_TOP_DB)" || { echo "top-scan-sim: no 6_final.odb or 3_4_detail_place.odb in $(SCAN_TOP_RESULTS)"; exit 1; }

$(SCAN_BUILD)/top/lengths.hash: $(SCAN_BUILD)/partition/chains.txt top-scan-db FORCE
	@$(HASH) $@ $(SCAN_TOP_DB) $(SCAN_BUILD)/partition/chains.txt $(SCAN_TRACE)

$(SCAN_BUILD)/top/chains.txt: $(SCAN_BUILD)/top/lengths.hash
	@mkdir -p $(@D)
	@echo "top-scan-sim: $(SCAN_TOP_DB)"
	@SCAN_DB=$(SCAN_TOP_DB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_REPORT=$@ \
		SCAN_PARTITION_REPORT=$(SCAN_BUILD)/partition/chains.txt SCAN_NETLIST_OUT=$(@D)/beam_engine.v \
		$(SCAN_OPENROAD) $(SCAN_TRACE) > $(@D)/chains.log 2>&1 || { tail -5 $(@D)/chains.log; exit 1; }
	@grep "^chain" $@

$(SCAN_BUILD)/top/beam_engine.v: $(SCAN_BUILD)/top/chains.txt
	@test -f $@

$(eval $(call scan_sim,top,$(SCAN_BUILD)/top/beam_engine.v $(SCAN_PARTITION_NETLIST),beam_engine,$(SCAN_BUILD)/top/chains.txt))

.PHONY: top-scan-sim
top-scan-sim: $(SCAN_BUILD)/top/result.txt
	@grep -E "^(chain|time|SCAN)" $<

# BAD INPUTS
# Copies of the partition netlist with chain 1 cut at its input and with its
# first flop swapped into another chain. The target passes only when the
# simulation fails on both.
.PHONY: partition-scan-sim-bad
partition-scan-sim-bad: $(SCAN_BUILD)/partition/chains.txt
	@for mode in cut swap; do \
		$(PYTHON) tests/scan/break_netlist.py $(SCAN_PARTITION_NETLIST) $(SCAN_BUILD)/bad_$$mode/beam_partition.v \
			--mode $$mode --chain 1 || exit 1; \
		$(PYTHON) tests/scan/run_scan_shift.py --netlist $(SCAN_BUILD)/bad_$$mode/beam_partition.v \
			--top beam_partition --chains $(SCAN_CHAINS) --lengths $< --work $(SCAN_BUILD)/bad_$$mode \
			> $(SCAN_BUILD)/bad_$$mode/result.txt 2>&1; \
		status=$$?; grep -E "^(FAIL|SCAN|chain)" $(SCAN_BUILD)/bad_$$mode/result.txt | head -12; \
		if [ $$status -eq 0 ] || ! grep -q "^FAIL chain 1 bit" $(SCAN_BUILD)/bad_$$mode/result.txt; then \
			echo "partition-scan-sim-bad: the $$mode netlist was not caught"; exit 1; \
		fi; \
		echo "partition-scan-sim-bad: the $$mode netlist fails as it must"; \
	done
