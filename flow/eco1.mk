# ==============================================================================
# ECO 1: DELAY CLEAR ON THE ROUTED RELEASE 1.1 TOP
# ==============================================================================
# The frozen design (rtl/, constraints/, the bench and its cases) stays as
# released. The change is the patches in eco/, applied in name order to a copy
# of rtl/, model/, tb/ and tests/ under $(ECO1_SRC). eco/design.json names the
# patched copy, and signoff/beam_engine_eco1.toml judges the ECO's layout.
ECO1_BUILD := build/beam_engine_eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO1_COPIED := $(sort $(shell git ls-files rtl model tb tests 2>/dev/null))

$(ECO1_BUILD)/stamps/src.hash: FORCE
	@$(HASH) $@ $(ECO1_COPIED) $(ECO1_PATCHES) flow/eco1.mk

$(ECO1_SRC)/applied.txt: $(ECO1_BUILD)/stamps/src.hash
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@tar cf - $(ECO1_COPIED) | tar xf - -C $(ECO1_SRC)
	@for patch in $(ECO1_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -s -d $(ECO1_SRC) < $$patch \
			|| { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO1_SRC) -name '*.rej' | grep . && { echo "eco1: rejected hunks"; exit 1; } || true
	@printf '%s\n' $(ECO1_PATCHES) > $@
	@echo "eco1: $(words $(ECO1_PATCHES)) patches applied in $(ECO1_SRC)"

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/applied.txt

# CONTINUOUS INTEGRATION
# The ECO configuration's lock, design, bench, coverage and mutants on the
# patched sources, and its early sign-off on the patched RTL's netlist. CI has
# no partition layout, so that netlist takes the partition as a black box from
# its RTL, in a build folder of its own.
ECO1_CI_BUILD := build/beam_engine_eco1_ci

.PHONY: eco1-bench eco1-early
eco1-bench: eco1-src
	signoff run signoff/beam_engine_eco1.toml --only lock,design,bench,coverage,mutants --out $(ECO1_BUILD)/signoff_bench

eco1-early: eco1-src
	@$(MAKE) --no-print-directory TOP_BUILD=$(abspath $(ECO1_CI_BUILD)) TOP_PARTITION_ABSTRACT= ECO1_INNER=1 \
		TOP_RTL_FILES="$(abspath $(ECO1_DESIGN_FILES))" $(abspath $(ECO1_CI_BUILD))/results/1_2_yosys.v
	signoff run signoff/beam_engine_eco1.toml --early $(ECO1_CI_BUILD)/results/1_2_yosys.v --out $(ECO1_BUILD)/signoff_early

ci: eco1-bench eco1-early

# SYNTHESIS
# The patched RTL through the release's own synthesis rule and settings, in
# the ECO's build folder. Its netlist is the ECO's files.synth, and the source
# of the cones that the ECO stage copies into the routed top.
ECO1_RTL = $(abspath $(filter-out %/rtl/beam_partition.sv,$(ECO1_DESIGN_FILES)))
ECO1_RESULTS := $(ECO1_BUILD)/results

.PHONY: eco1-synth
eco1-synth: $(ECO1_SRC)/applied.txt
	@$(MAKE) --no-print-directory TOP_BUILD=$(abspath $(ECO1_BUILD)) TOP_RTL_FILES="$(ECO1_RTL)" ECO1_INNER=1 \
		$(abspath $(ECO1_RESULTS))/1_2_yosys.v

# CHANGED ENDPOINTS
# Both designs as Yosys reads them, after proc and flatten and before any
# mapping, where the rest of the design stays cell for cell the same. The
# endpoints whose cones differ are the registers and cell pins to patch.
ifeq ($(ECO1_INNER),)
ECO1_BASE_RESULTS := $(TOP_RESULTS)
ECO1_REPORTS := $(ECO1_BUILD)/reports
ECO1_LIBS := $(filter %.lib,$(TOP_SLOW_LIBS)) $(TOP_PARTITION_SRAM_LIBS)

$(ECO1_BUILD)/stamps/changes.hash: $(ECO1_BASE_RESULTS)/1_2_yosys.v eco1-synth FORCE
	@$(HASH) $@ $(ECO1_BASE_RESULTS)/1_1_yosys_canonicalize.rtlil $(ECO1_RESULTS)/1_1_yosys_canonicalize.rtlil \
		flow/eco1/rtl_changes.py

$(ECO1_REPORTS)/changes.txt: $(ECO1_BUILD)/stamps/changes.hash
	@mkdir -p $(@D)
	@for design in base:$(ECO1_BASE_RESULTS) eco1:$(ECO1_RESULTS); do \
		yosys -q -p "read_rtlil $${design#*:}/1_1_yosys_canonicalize.rtlil; hierarchy -top beam_engine; \
			proc; flatten; opt_clean; write_json $(@D)/$${design%%:*}_rtl.json" \
			> $(@D)/$${design%%:*}_rtl.log 2>&1 || { tail $(@D)/$${design%%:*}_rtl.log; exit 1; }; \
	done
	$(PYTHON) flow/eco1/rtl_changes.py $(@D)/base_rtl.json $(@D)/eco1_rtl.json --top beam_engine --out $@

# Bad input: the release's design against itself must give no change, and
# against a copy with one constant bit inverted in the chain adder, changes
# in the chain adder alone.
.PHONY: eco1-changes-bad
eco1-changes-bad: $(ECO1_REPORTS)/changes.txt
	@mkdir -p $(ECO1_BUILD)/bad
	@$(PYTHON) flow/eco1/rtl_changes.py $(ECO1_REPORTS)/base_rtl.json $(ECO1_REPORTS)/base_rtl.json --top beam_engine \
		--out $(ECO1_BUILD)/bad/same.txt
	@test ! -s $(ECO1_BUILD)/bad/same.txt || { echo "eco1-changes-bad: the release differs from itself"; exit 1; }
	@$(PYTHON) flow/eco1/plant_change.py $(ECO1_REPORTS)/base_rtl.json $(ECO1_BUILD)/bad/planted.json --top beam_engine \
		--scope u_chain_adder.
	@$(PYTHON) flow/eco1/rtl_changes.py $(ECO1_REPORTS)/base_rtl.json $(ECO1_BUILD)/bad/planted.json --top beam_engine \
		--out $(ECO1_BUILD)/bad/planted.txt
	@if [ ! -s $(ECO1_BUILD)/bad/planted.txt ] || grep -qv "^changed [a-z]*:u_chain_adder\." $(ECO1_BUILD)/bad/planted.txt; then \
		echo "eco1-changes-bad: the planted change was not found, or not alone"; exit 1; fi
	@echo "eco1-changes-bad: the planted change is found, and nothing else"

# PLAN
$(ECO1_BUILD)/stamps/plan.hash: $(ECO1_REPORTS)/changes.txt FORCE
	@$(HASH) $@ $< $(ECO1_BASE_RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/1_2_yosys.v flow/eco1/cones.py flow/eco1/netlist.py

$(ECO1_RESULTS)/plan.tcl: $(ECO1_BUILD)/stamps/plan.hash
	$(PYTHON) flow/eco1/cones.py --changes $(ECO1_REPORTS)/changes.txt --old $(ECO1_BASE_RESULTS)/1_2_yosys.v \
		--new $(ECO1_RESULTS)/1_2_yosys.v --top beam_engine $(foreach lib,$(ECO1_LIBS),--lib $(lib)) \
		--plan $@ --report $(ECO1_REPORTS)/cones.txt

.PHONY: eco1-plan
eco1-plan: $(ECO1_RESULTS)/plan.tcl

# ECO STAGES
# The patch, fill and final stages on the rebuilt routed top, with the
# release's stage scripts and the routing stages' cores and threads.
ECO1_OPENROAD = cd $(TOP_ROOT) && env TOP_RESULTS=$(abspath $(ECO1_RESULTS)) TOP_REPORTS=$(abspath $(ECO1_REPORTS)) \
	TOP_FLOW_DIR=$(TOP_FLOW_DIR) ECO_FLOW_DIR=$(TOP_ROOT)/flow/eco1 TOP_PLATFORM_DIR=$(TOP_PLATFORM_DIR) TOP_SLOW_LIBS="$(TOP_SLOW_LIBS)" \
	TOP_FAST_LIBS="$(TOP_FAST_LIBS)" TOP_SDC=$(TOP_ROOT)/constraints/beam_engine_func.sdc \
	ECO_BASE_ODB=$(abspath $(ECO1_BASE_RESULTS))/6_final.odb ECO_PLAN=$(abspath $(ECO1_RESULTS))/plan.tcl ECO_PATHS_ODB=6_final.odb \
	taskset -c $(TOP_ROUTE_CPUS) openroad -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit
ECO1_STAGE_INPUTS = $(TOP_FLOW_DIR)/stage_setup.tcl $(TOP_FLOW_DIR)/common.tcl $(TOP_SDC_FILES) $(TOP_SLOW_LIBS) \
	$(TOP_FAST_LIBS)

# $(1) stage, $(2) script, $(3) output database, $(4) inputs
define eco1_stage
$(ECO1_BUILD)/stamps/$(1).hash: $(4) FORCE
	@$$(HASH) $$@ $(2) $(4) $$(ECO1_STAGE_INPUTS)

$(ECO1_RESULTS)/$(3): $(ECO1_BUILD)/stamps/$(1).hash
	@mkdir -p $(ECO1_BUILD)/logs $(ECO1_REPORTS)
	@echo "eco1: $(1)"
	@rm -f $$@
	@start=$$$$(date +%s); $$(ECO1_OPENROAD) $(2) > $(ECO1_BUILD)/logs/$(1).log 2>&1 || \
		{ tail -n 30 $(ECO1_BUILD)/logs/$(1).log; echo "eco1: $(1) failed, see $(ECO1_BUILD)/logs/$(1).log"; exit 1; }; \
		echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(ECO1_BUILD)/logs/times.txt
	@test -f $$@ || { echo "eco1: $(1) wrote no $(3)"; exit 1; }
	@grep -h "^eco1: \|^final: " $(ECO1_BUILD)/logs/$(1).log | grep -v "^eco1: removed" || true
endef

$(eval $(call eco1_stage,patch,flow/eco1/eco.tcl,5_2_patch.odb,$(ECO1_BASE_RESULTS)/6_final.odb \
	$(ECO1_BASE_RESULTS)/6_final.spef $(ECO1_RESULTS)/plan.tcl flow/eco1/common.tcl))
$(eval $(call eco1_stage,timing,flow/eco1/timing.tcl,5_2_eco.odb,$(ECO1_RESULTS)/5_2_patch.odb flow/eco1/common.tcl \
	$(TOP_FLOW_DIR)/extract.tcl))
$(eval $(call eco1_stage,fill,$(TOP_FLOW_DIR)/fill.tcl,5_3_fill.odb,$(ECO1_RESULTS)/5_2_eco.odb))
$(eval $(call eco1_stage,final,$(TOP_FLOW_DIR)/final.tcl,6_final.odb,$(ECO1_RESULTS)/5_3_fill.odb))

$(ECO1_RESULTS)/6_final.def $(ECO1_RESULTS)/6_final.v $(ECO1_RESULTS)/6_final.spef: $(ECO1_RESULTS)/6_final.odb
	@test -f $@ || { echo "$@ is missing: remove $< and make it again"; exit 1; }

$(ECO1_BUILD)/stamps/gds.hash: $(ECO1_RESULTS)/6_final.def FORCE
	@$(HASH) $@ $< $(TOP_FLOW_DIR)/merge_gds.py $(TOP_CELL_GDS) $(TOP_SRAM_GDS) $(TOP_PARTITION_GDS) $(TOP_MACRO_LEFS)

$(ECO1_RESULTS)/6_final.gds: $(ECO1_BUILD)/stamps/gds.hash
	@echo "eco1: gds"
	@start=$$(date +%s); $$PYTHON_EXE $(TOP_FLOW_DIR)/merge_gds.py $(ECO1_RESULTS)/6_final.def $(ECO1_RESULTS)/6_final_part.gds \
		--top beam_engine --map $(TOP_LAYER_MAP) \
		$(foreach lef,$(TOP_PLATFORM_DIR)/lef/sg13g2_tech.lef $(TOP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TOP_MACRO_LEFS),--lef $(abspath $(lef))) \
		$(foreach gds,$(TOP_CELL_GDS) $(TOP_SRAM_GDS) $(TOP_PARTITION_GDS),--cells $(abspath $(gds))) \
		> $(ECO1_BUILD)/logs/6_final_gds.log 2>&1 || { tail -n 20 $(ECO1_BUILD)/logs/6_final_gds.log; exit 1; }; \
		echo "gds $$(( $$(date +%s) - start )) s" >> $(ECO1_BUILD)/logs/times.txt
	@mv $(ECO1_RESULTS)/6_final_part.gds $@
	@tail -n 1 $(ECO1_BUILD)/logs/6_final_gds.log

.PHONY: eco1-patch eco1-timing eco1-fill eco1-final eco1-gds
eco1-patch: $(ECO1_RESULTS)/5_2_patch.odb
eco1-timing: $(ECO1_RESULTS)/5_2_eco.odb
eco1-fill: $(ECO1_RESULTS)/5_3_fill.odb
eco1-final: $(ECO1_RESULTS)/6_final.odb
eco1-gds: $(ECO1_RESULTS)/6_final.gds
# SIGN-OFF AND CHECKS
# The ECO level's whole run, then the project's own checks on its layout,
# through the release's targets pointed at the ECO's database, GDS and run.
ECO1_SIGNOFF := $(ECO1_BUILD)/signoff_full

.PHONY: eco1-signoff eco1-scan-sim eco1-reset-x-gates eco1-flat-timing eco1-antenna-strict
eco1-signoff: $(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.gds eco1-synth
	cd $(TOP_ROOT) && taskset -c $(TOP_ROUTE_CPUS) signoff run signoff/beam_engine_eco1.toml -j $(TOP_ROUTE_THREADS) \
		--record --out $(ECO1_SIGNOFF)

eco1-scan-sim: $(ECO1_RESULTS)/6_final.odb
	@$(MAKE) --no-print-directory top-scan-sim ECO1_INNER=1 SCAN_BUILD=build/scan_eco1 SCAN_TOP_RESULTS=$(ECO1_RESULTS)

eco1-reset-x-gates: eco1-scan-sim
	@$(MAKE) --no-print-directory reset-x-gates ECO1_INNER=1 SCAN_BUILD=build/scan_eco1 SCAN_TOP_RESULTS=$(ECO1_RESULTS) \
		RESET_X_TOP_NETLIST=build/scan_eco1/top/beam_engine.v RESET_X_GATES=build/verif/reset_x_gates_eco1

eco1-flat-timing:
	@test -f $(ECO1_SIGNOFF)/report.json || { echo "eco1-flat-timing: no ECO sign-off run in $(ECO1_SIGNOFF)"; exit 1; }
	@$(MAKE) --no-print-directory flat-timing ECO1_INNER=1 FLAT_BUILD=build/flat_eco1 FLAT_TOP_SIGNOFF=$(ECO1_SIGNOFF)

eco1-antenna-strict: $(ECO1_RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory top-antenna-strict ECO1_INNER=1 ANTENNA_BUILD=build/antenna_eco1 \
		ANTENNA_TOP_GDS=$(ECO1_RESULTS)/6_final.gds

# HAND-OFF VIEWS OF RELEASE 1.2
# The engine's views of the ECO, written by the release's hand-off rules into
# a folder of their own: SDC with the reference register found on the ECO's
# layout, GDS, the netlists and parasitics that its sign-off run checked, and
# flat timing with the unchanged partition. The partition's views stay release
# 1.1's, in the release's hand-off folder.
ECO1_HANDOFF := build/handoff_eco1
ECO1_FLAT := build/flat_eco1/signoff
ECO1_KEPT_HANDOFF := $(HANDOFF)
ECO1_KEPT_TEXT_VIEWS := $(HANDOFF_TEXT_VIEWS)
ECO1_KEPT_OTHER_VIEWS := $(HANDOFF_OTHER_VIEWS)
ECO1_KEPT_TEXT_ENTRIES := $(HANDOFF_TEXT_ENTRIES)
ECO1_KEPT_OTHER_ENTRIES := $(HANDOFF_OTHER_ENTRIES)
HANDOFF := $(ECO1_HANDOFF)
HANDOFF_TEXT_VIEWS :=
HANDOFF_OTHER_VIEWS :=
HANDOFF_TEXT_ENTRIES :=
HANDOFF_OTHER_ENTRIES :=

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,beam_engine,$(mode),beam_engine_$(mode).sdc,$(ECO1_RESULTS),\
	$(TOP_SLOW_LIBS),$(TOP_FAST_LIBS))))
$(eval $(call handoff_view,OTHER,beam_engine.gds,$(ECO1_RESULTS)/6_final.gds,eco1-gds))
$(eval $(call handoff_view,OTHER,beam_engine.v,$(ECO1_SIGNOFF)/layout/final.v,eco1-signoff))
$(eval $(call handoff_view,OTHER,beam_engine.pg.v,$(ECO1_SIGNOFF)/layout/final.pg.v,eco1-signoff))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,OTHER,beam_engine_$(corner).spef,\
	$(ECO1_SIGNOFF)/parasitics/$(corner).spef,eco1-signoff)))

$(ECO1_HANDOFF)/beam_engine_flat_timing.txt: $(ECO1_FLAT)/summary.txt $(HANDOFF_SCRIPT)
	@$(PYTHON) $(HANDOFF_SCRIPT) flat $< $@

HANDOFF_OTHER_VIEWS += beam_engine_flat_timing.txt
HANDOFF_OTHER_ENTRIES += --view $(ECO1_HANDOFF)/beam_engine_flat_timing.txt $(ECO1_FLAT)/summary.txt eco1-flat-timing

ECO1_HANDOFF_VIEWS := $(HANDOFF_TEXT_VIEWS) $(HANDOFF_OTHER_VIEWS)
ECO1_HANDOFF_TEXT_VIEWS := $(HANDOFF_TEXT_VIEWS)
ECO1_HANDOFF_ENTRIES := $(HANDOFF_TEXT_ENTRIES) $(HANDOFF_OTHER_ENTRIES)
HANDOFF := $(ECO1_KEPT_HANDOFF)
HANDOFF_TEXT_VIEWS := $(ECO1_KEPT_TEXT_VIEWS)
HANDOFF_OTHER_VIEWS := $(ECO1_KEPT_OTHER_VIEWS)
HANDOFF_TEXT_ENTRIES := $(ECO1_KEPT_TEXT_ENTRIES)
HANDOFF_OTHER_ENTRIES := $(ECO1_KEPT_OTHER_ENTRIES)

$(addprefix $(ECO1_SIGNOFF)/,$(HANDOFF_SIGNOFF_FILES)):
	@test -f $@ || { echo "$@ is missing: make eco1-signoff again"; exit 1; }

$(ECO1_FLAT)/summary.txt:
	@test -f $@ || { echo "$@ is missing: make eco1-flat-timing again"; exit 1; }

.PHONY: eco1-handoff-views eco1-handoff eco1-handoff-commit-views eco1-handoff-flat-check
eco1-handoff-views: $(addprefix $(ECO1_HANDOFF)/,$(ECO1_HANDOFF_TEXT_VIEWS))

eco1-handoff: $(addprefix $(ECO1_HANDOFF)/,$(ECO1_HANDOFF_VIEWS))
	@$(PYTHON) $(HANDOFF_SCRIPT) manifest $(ECO1_HANDOFF)/MANIFEST.tsv $(ECO1_HANDOFF_ENTRIES) \
		--signoff $(ECO1_SIGNOFF) eco1-signoff

handoff: eco1-handoff

# The SDC views and the flat summary are kept in views/eco1, as the release's
# are in views/.
ECO1_VIEWS_DIR := views/eco1

eco1-handoff-commit-views: eco1-handoff
	@mkdir -p $(ECO1_VIEWS_DIR)
	@for view in $(ECO1_HANDOFF_TEXT_VIEWS) beam_engine_flat_timing.txt; do \
		cmp -s $(ECO1_HANDOFF)/$$view $(ECO1_VIEWS_DIR)/$$view && continue; \
		cp $(ECO1_HANDOFF)/$$view $(ECO1_VIEWS_DIR)/$$view || exit 1; \
		echo "$(ECO1_VIEWS_DIR)/$$view written from $(ECO1_HANDOFF)/$$view"; \
	done

eco1-handoff-flat-check: $(ECO1_HANDOFF)/beam_engine_flat_timing.txt
	@$(call handoff_flat_compare,$(ECO1_VIEWS_DIR)/beam_engine_flat_timing.txt,$<)
	@echo "eco1-handoff-flat-check: $(ECO1_VIEWS_DIR)/beam_engine_flat_timing.txt equals $<"

# ECO STAGE TIME
# The ECO's make step, from the rebuilt routed top to its GDS, against half
# of the release top's own step (top-gds) in the same make signoff run, both
# on the routing stages' cores and threads. A steps file without either line
# fails.
ECO1_STEPS ?= build/signoff_steps.txt
eco1_time_check = awk -v file=$(1) '$$1 == "top-gds" && $$2 == "pass" {top = $$3} \
	$$1 == "eco1-gds" && $$2 == "pass" {eco = $$3} \
	END {if (top == "" || eco == "") {print "eco1-time-check: no passed top-gds or eco1-gds step in " file; exit 1} \
	printf "eco1-time-check: eco1-gds %d s, top-gds %d s, limit %d s\n", eco, top, top / 2; exit !(eco + 0 <= top / 2)}' $(1)

.PHONY: eco1-time-check eco1-time-check-bad
eco1-time-check:
	@$(call eco1_time_check,$(ECO1_STEPS))

# Bad input: a steps file whose ECO took more than half of the top's time.
eco1-time-check-bad:
	@mkdir -p $(ECO1_BUILD)/bad
	@printf 'top-gds pass 2000 s\neco1-gds pass 1001 s\n' > $(ECO1_BUILD)/bad/steps.txt
	@if $(call eco1_time_check,$(ECO1_BUILD)/bad/steps.txt); then \
		echo "eco1-time-check-bad: the slow ECO was not caught"; exit 1; fi
	@echo "eco1-time-check-bad: the slow ECO fails as it must"

# The changed region of the routed top: new cells red, patched endpoints blue,
# release cells grey.
$(ECO1_REPORTS)/eco1_region.png: $(ECO1_RESULTS)/6_final.def $(ECO1_BASE_RESULTS)/6_final.def flow/eco1/eco_image.py
	$$PYTHON_EXE flow/eco1/eco_image.py $(ECO1_RESULTS)/6_final.def $(ECO1_BASE_RESULTS)/6_final.def $@ \
		--endpoints $(ECO1_REPORTS)/cones.txt --width 900 \
		$(foreach lef,$(TOP_PLATFORM_DIR)/lef/sg13g2_tech.lef $(TOP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TOP_MACRO_LEFS),--lef $(abspath $(lef)))

.PHONY: eco1-image
eco1-image: $(ECO1_REPORTS)/eco1_region.png

# Worst paths of the ECO's routed top, extracted, for its run record.
.PHONY: eco1-paths
eco1-paths: $(ECO1_RESULTS)/6_final.odb
	@$(ECO1_OPENROAD) flow/eco1/paths.tcl > $(ECO1_REPORTS)/paths.txt 2>&1 \
		|| { tail -n 20 $(ECO1_REPORTS)/paths.txt; exit 1; }
	@grep "^paths: " $(ECO1_REPORTS)/paths.txt
endif
