# ==============================================================================
# ECO 2: HEAD OVERRIDE, METAL ONLY, ON THE ROUTED RELEASE 1.3 TOP
# ==============================================================================
# rtl/, constraints/, the bench and its cases stay as released, so that make
# rebuilds the release 1.3 databases. The change is the patches in eco/,
# applied in name order to a copy of rtl/, model/, tb/ and tests/ under
# $(ECO2_SRC). eco/design.json names the patched copy, and
# signoff/beam_engine_eco2.toml judges the ECO's layout.
ECO2_BUILD := build/beam_engine_eco2
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCHES := $(sort $(wildcard eco/*.patch))
ECO2_DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO2_COPIED := $(sort $(shell git ls-files rtl model tb tests 2>/dev/null))

$(ECO2_BUILD)/stamps/src.hash: FORCE
	@$(HASH) $@ $(ECO2_COPIED) $(ECO2_PATCHES) flow/eco2.mk

$(ECO2_SRC)/applied.txt: $(ECO2_BUILD)/stamps/src.hash
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	@tar cf - $(ECO2_COPIED) | tar xf - -C $(ECO2_SRC)
	@for patch in $(ECO2_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -s -d $(ECO2_SRC) < $$patch \
			|| { echo "eco2: $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO2_SRC) -name '*.rej' | grep . && { echo "eco2: rejected hunks"; exit 1; } || true
	@printf '%s\n' $(ECO2_PATCHES) > $@
	@echo "eco2: $(words $(ECO2_PATCHES)) patches applied in $(ECO2_SRC)"

.PHONY: eco2-src
eco2-src: $(ECO2_SRC)/applied.txt

# CONTINUOUS INTEGRATION
# The ECO configuration's lock, design, bench, coverage and mutants on the
# patched sources, and its early sign-off on the patched RTL's netlist with the
# partition as a black box, in a build folder of its own.
ECO2_CI_BUILD := build/beam_engine_eco2_ci

.PHONY: eco2-bench eco2-early
eco2-bench: eco2-src
	signoff run signoff/beam_engine_eco2.toml --only lock,design,bench,coverage,mutants --out $(ECO2_BUILD)/signoff_bench

eco2-early: eco2-src
	@$(MAKE) --no-print-directory TOP_BUILD=$(abspath $(ECO2_CI_BUILD)) TOP_PARTITION_ABSTRACT= ECO2_INNER=1 \
		TOP_RTL_FILES="$(abspath $(ECO2_DESIGN_FILES))" $(abspath $(ECO2_CI_BUILD))/results/1_2_yosys.v
	signoff run signoff/beam_engine_eco2.toml --early $(ECO2_CI_BUILD)/results/1_2_yosys.v --out $(ECO2_BUILD)/signoff_early

ci: eco2-bench eco2-early

# SYNTHESIS
# The patched RTL through the release's synthesis rule and settings, in the
# ECO's build folder. Its netlist is the ECO configuration's files.synth, which
# equivalence compares with the patched layout.
ECO2_RTL = $(abspath $(filter-out %/rtl/beam_partition.sv,$(ECO2_DESIGN_FILES)))
ECO2_RESULTS := $(ECO2_BUILD)/results

.PHONY: eco2-synth
eco2-synth: $(ECO2_SRC)/applied.txt
	@$(MAKE) --no-print-directory TOP_BUILD=$(abspath $(ECO2_BUILD)) TOP_RTL_FILES="$(ECO2_RTL)" ECO2_INNER=1 \
		$(abspath $(ECO2_RESULTS))/1_2_yosys.v

# ECO STAGES
# The connect stage rewires spare cells on the rebuilt routed top, the route
# stage routes the nets that it touched with every other net held, and the
# splice stage puts their wires into the database. The release's final stage
# and GDS rule follow, on the routing stages' cores and threads.
ifeq ($(ECO2_INNER),)
ECO2_BASE_RESULTS := $(TOP_RESULTS)
ECO2_REPORTS := $(ECO2_BUILD)/reports
ECO2_PLAN := eco/connections.tsv

ECO2_OPENROAD = cd $(TOP_ROOT) && env TOP_RESULTS=$(abspath $(ECO2_RESULTS)) TOP_REPORTS=$(abspath $(ECO2_REPORTS)) \
	TOP_FLOW_DIR=$(TOP_FLOW_DIR) TOP_PLATFORM_DIR=$(TOP_PLATFORM_DIR) TOP_SLOW_LIBS="$(TOP_SLOW_LIBS)" \
	TOP_FAST_LIBS="$(TOP_FAST_LIBS)" TOP_SDC=$(TOP_ROOT)/constraints/beam_engine_func.sdc \
	ECO_BASE_ODB=$(abspath $(ECO2_BASE_RESULTS))/6_final.odb ECO_PLAN=$(TOP_ROOT)/$(ECO2_PLAN) \
	ECO_HELD=$(abspath $(ECO2_RESULTS))/held_shapes.txt ECO_WIRES=$(abspath $(ECO2_RESULTS))/5_2_routed_wires.txt \
	ECO_LEFS="$(abspath $(TOP_PLATFORM_DIR)/lef/sg13g2_tech.lef $(TOP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TOP_MACRO_LEFS))" \
	taskset -c $(TOP_ROUTE_CPUS) openroad -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit
ECO2_STAGE_INPUTS = $(TOP_FLOW_DIR)/stage_setup.tcl $(TOP_FLOW_DIR)/common.tcl $(TOP_SDC_FILES) $(TOP_SLOW_LIBS) \
	$(TOP_FAST_LIBS)

# $(1) stage, $(2) script, $(3) output database, $(4) inputs
define eco2_stage
$(ECO2_BUILD)/stamps/$(1).hash: $(4) FORCE
	@$$(HASH) $$@ $(2) $(4) $$(ECO2_STAGE_INPUTS)

$(ECO2_RESULTS)/$(3): $(ECO2_BUILD)/stamps/$(1).hash
	@mkdir -p $(ECO2_BUILD)/logs $(ECO2_REPORTS)
	@echo "eco2: $(1)"
	@rm -f $$@
	@start=$$$$(date +%s); $$(ECO2_OPENROAD) $(2) > $(ECO2_BUILD)/logs/$(1).log 2>&1 || \
		{ tail -n 30 $(ECO2_BUILD)/logs/$(1).log; echo "eco2: $(1) failed, see $(ECO2_BUILD)/logs/$(1).log"; exit 1; }; \
		echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(ECO2_BUILD)/logs/times.txt
	@test -f $$@ || { echo "eco2: $(1) wrote no $(3)"; exit 1; }
	@grep -h "^eco2: [0-9]\|^final: " $(ECO2_BUILD)/logs/$(1).log || true
endef

# The release's wiring as rectangles and vias, which the patch stage holds.
$(ECO2_RESULTS)/held_shapes.txt: $(ECO2_BASE_RESULTS)/6_final.def flow/eco2/held_shapes.py flow/eco2/routes.py
	@mkdir -p $(@D)
	@$(PYTHON) flow/eco2/held_shapes.py $< --lef $(TOP_PLATFORM_DIR)/lef/sg13g2_tech.lef --out $@.part
	@mv $@.part $@

$(eval $(call eco2_stage,connect,flow/eco2/connect.tcl,5_2_connected.odb,$(ECO2_BASE_RESULTS)/6_final.odb $(ECO2_PLAN)))
$(eval $(call eco2_stage,route,flow/eco2/route.tcl,5_2_routed.def,$(ECO2_RESULTS)/5_2_connected.odb \
	$(ECO2_RESULTS)/held_shapes.txt $(TOP_MACRO_LEFS)))

$(ECO2_RESULTS)/5_2_routed_wires.txt: $(ECO2_RESULTS)/5_2_routed.def flow/eco2/wire_ops.py
	@$(PYTHON) flow/eco2/wire_ops.py $< --nets $(ECO2_RESULTS)/routed.txt --out $@.part
	@mv $@.part $@

$(eval $(call eco2_stage,splice,flow/eco2/splice.tcl,5_3_fill.odb,$(ECO2_RESULTS)/5_2_connected.odb \
	$(ECO2_RESULTS)/5_2_routed_wires.txt))
$(eval $(call eco2_stage,final,$(TOP_FLOW_DIR)/final.tcl,6_final.odb,$(ECO2_RESULTS)/5_3_fill.odb))

$(ECO2_RESULTS)/6_final.def $(ECO2_RESULTS)/6_final.v $(ECO2_RESULTS)/6_final.spef: $(ECO2_RESULTS)/6_final.odb
	@test -f $@ || { echo "$@ is missing: remove $< and make it again"; exit 1; }

$(ECO2_BUILD)/stamps/gds.hash: $(ECO2_RESULTS)/6_final.def FORCE
	@$(HASH) $@ $< $(TOP_FLOW_DIR)/merge_gds.py $(TOP_CELL_GDS) $(TOP_SRAM_GDS) $(TOP_PARTITION_GDS) $(TOP_MACRO_LEFS)

$(ECO2_RESULTS)/6_final.gds: $(ECO2_BUILD)/stamps/gds.hash
	@echo "eco2: gds"
	@start=$$(date +%s); $$PYTHON_EXE $(TOP_FLOW_DIR)/merge_gds.py $(ECO2_RESULTS)/6_final.def $(ECO2_RESULTS)/6_final_part.gds \
		--top beam_engine --map $(TOP_LAYER_MAP) \
		$(foreach lef,$(TOP_PLATFORM_DIR)/lef/sg13g2_tech.lef $(TOP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TOP_MACRO_LEFS),--lef $(abspath $(lef))) \
		$(foreach gds,$(TOP_CELL_GDS) $(TOP_SRAM_GDS) $(TOP_PARTITION_GDS),--cells $(abspath $(gds))) \
		> $(ECO2_BUILD)/logs/6_final_gds.log 2>&1 || { tail -n 20 $(ECO2_BUILD)/logs/6_final_gds.log; exit 1; }; \
		echo "gds $$(( $$(date +%s) - start )) s" >> $(ECO2_BUILD)/logs/times.txt
	@mv $(ECO2_RESULTS)/6_final_part.gds $@
	@tail -n 1 $(ECO2_BUILD)/logs/6_final_gds.log

.PHONY: eco2-patch eco2-final eco2-gds
eco2-patch: $(ECO2_RESULTS)/5_3_fill.odb
eco2-final: $(ECO2_RESULTS)/6_final.odb
eco2-gds: $(ECO2_RESULTS)/6_final.gds

# ROUTES AND SPARES IN USE
# Nets whose routing differs from the release's, with their layers and
# lengths, and the list of spares in use that eco/spares.tsv commits.
.PHONY: eco2-routes
eco2-routes: $(ECO2_RESULTS)/6_final.def
	@$(PYTHON) flow/eco2/routes.py $(ECO2_BASE_RESULTS)/6_final.def $< --plan $(ECO2_PLAN) \
		--report $(ECO2_REPORTS)/routes.txt --spares $(ECO2_REPORTS)/spares.tsv
	@cmp -s $(ECO2_REPORTS)/spares.tsv eco/spares.tsv \
		|| { echo "eco2-routes: eco/spares.tsv differs from $(ECO2_REPORTS)/spares.tsv: copy it after a change"; exit 1; }
	@echo "eco2-routes: eco/spares.tsv equals the routed ECO's list"

# The tie and spare check of the release, on the ECO's layout with its list
# of spares in use.
.PHONY: eco2-check-ties eco2-check-ties-bad
eco2-check-ties: $(ECO2_RESULTS)/6_final.odb
	@$(MAKE) --no-print-directory top-check-ties ECO2_INNER=1 TIES_BUILD=build/ties_check_eco2 \
		TIES_DB_top=$(ECO2_RESULTS)/6_final.odb CHECK_SPARES_USED=eco/spares.tsv \
		TIES_ENV_top='$(subst $(TOP_RESULTS)/6_final.spef,$(ECO2_RESULTS)/6_final.spef,$(TIES_ENV_top)) CHECK_SPARES_USED=eco/spares.tsv'

eco2-check-ties-bad: $(ECO2_RESULTS)/6_final.odb
	@$(MAKE) --no-print-directory top-check-ties-bad ECO2_INNER=1 TIES_BUILD=build/ties_check_eco2 \
		TIES_DB_top=$(ECO2_RESULTS)/6_final.odb \
		TIES_ENV_top='$(subst $(TOP_RESULTS)/6_final.spef,$(ECO2_RESULTS)/6_final.spef,$(TIES_ENV_top)) CHECK_SPARES_USED=eco/spares.tsv'

# SIGN-OFF AND CHECKS
# The ECO level's whole run, then the project's own checks on its layout,
# through the release's targets pointed at the ECO's database, GDS and run.
ECO2_SIGNOFF := $(ECO2_BUILD)/signoff_full

.PHONY: eco2-signoff eco2-scan-sim eco2-reset-x-gates eco2-flat-timing eco2-antenna-strict eco2-clock-report
eco2-signoff: $(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_final.gds eco2-synth
	cd $(TOP_ROOT) && taskset -c $(TOP_ROUTE_CPUS) signoff run signoff/beam_engine_eco2.toml -j $(TOP_ROUTE_THREADS) \
		--record --out $(ECO2_SIGNOFF)

eco2-scan-sim: $(ECO2_RESULTS)/6_final.odb
	@$(MAKE) --no-print-directory top-scan-sim ECO2_INNER=1 SCAN_BUILD=build/scan_eco2 SCAN_TOP_RESULTS=$(ECO2_RESULTS)

eco2-reset-x-gates: eco2-scan-sim
	@$(MAKE) --no-print-directory reset-x-gates ECO2_INNER=1 SCAN_BUILD=build/scan_eco2 SCAN_TOP_RESULTS=$(ECO2_RESULTS) \
		RESET_X_TOP_NETLIST=build/scan_eco2/top/beam_engine.v RESET_X_GATES=build/verif/reset_x_gates_eco2

eco2-flat-timing:
	@test -f $(ECO2_SIGNOFF)/report.json || { echo "eco2-flat-timing: no ECO sign-off run in $(ECO2_SIGNOFF)"; exit 1; }
	@$(MAKE) --no-print-directory flat-timing ECO2_INNER=1 FLAT_BUILD=build/flat_eco2 FLAT_TOP_SIGNOFF=$(ECO2_SIGNOFF)

eco2-antenna-strict: $(ECO2_RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory top-antenna-strict ECO2_INNER=1 ANTENNA_BUILD=build/antenna_eco2 \
		ANTENNA_TOP_GDS=$(ECO2_RESULTS)/6_final.gds

eco2-clock-report: $(ECO2_RESULTS)/6_final.odb
	@$(MAKE) --no-print-directory top-clock-report ECO2_INNER=1 CLOCK_BUILD=build/clock_report_eco2 \
		CLOCK_TOP_DB=$(ECO2_RESULTS)/6_final.odb CLOCK_TOP_SPEF=$(ECO2_RESULTS)/6_final.spef

# MASKS
# Per-layer XOR of the release's top GDS and the ECO's.
MASKS_BASE_GDS := $(ECO2_BASE_RESULTS)/6_final.gds
MASKS_NEW_GDS := $(ECO2_RESULTS)/6_final.gds
-include flow/masks.mk

# ECO STAGE TIME
# The ECO's make step, from the rebuilt routed top to its GDS, beside the
# release top's own step (top-gds) in the same make signoff run. A steps file
# without either line fails.
ECO2_STEPS ?= build/signoff_steps.txt
eco2_time_report = awk -v file=$(1) '$$1 == "top-gds" && $$2 == "pass" {top = $$3} \
	$$1 == "eco2-gds" && $$2 == "pass" {eco = $$3} \
	END {if (top == "" || eco == "" || top == 0) {print "eco2-time: no passed top-gds or eco2-gds step in " file; exit 1} \
	printf "eco2-time: eco2-gds %d s, top-gds %d s (%.0f%%)\n", eco, top, 100 * eco / top}' $(1)

.PHONY: eco2-time eco2-time-bad
eco2-time:
	@$(call eco2_time_report,$(ECO2_STEPS))

# Bad input: a steps file without the ECO's step.
eco2-time-bad:
	@mkdir -p $(ECO2_BUILD)/bad
	@printf 'top-gds pass 2000 s\neco2-gds FAIL 100 s\n' > $(ECO2_BUILD)/bad/steps.txt
	@if $(call eco2_time_report,$(ECO2_BUILD)/bad/steps.txt); then \
		echo "eco2-time-bad: the failed ECO step was not caught"; exit 1; fi
	@echo "eco2-time-bad: a steps file without a passed ECO step fails as it must"

# HAND-OFF VIEWS OF RELEASE 1.4
# The engine's views of the ECO, written by the release's hand-off rules into
# a folder of their own: SDC with the reference register found on the ECO's
# layout, GDS, the netlists and parasitics that its sign-off run checked, and
# flat timing with the unchanged partition. The partition's views are copied
# unchanged from the release's hand-off folder, so that one manifest covers
# the die's whole set.
ECO2_HANDOFF := build/handoff_eco2
ECO2_FLAT := build/flat_eco2/signoff
ECO2_KEPT_HANDOFF := $(HANDOFF)
ECO2_KEPT_TEXT_VIEWS := $(HANDOFF_TEXT_VIEWS)
ECO2_KEPT_OTHER_VIEWS := $(HANDOFF_OTHER_VIEWS)
ECO2_KEPT_TEXT_ENTRIES := $(HANDOFF_TEXT_ENTRIES)
ECO2_KEPT_OTHER_ENTRIES := $(HANDOFF_OTHER_ENTRIES)
ECO2_PARTITION_VIEWS := beam_partition.lef $(foreach corner,slow typ fast,beam_partition_$(corner).lib) \
	beam_partition_pins.rst $(foreach mode,$(HANDOFF_MODES),beam_partition_constraints_$(mode).sdc) \
	beam_partition.gds beam_partition.v beam_partition.pg.v $(foreach corner,$(HANDOFF_CORNERS),beam_partition_$(corner).spef)
HANDOFF := $(ECO2_HANDOFF)
HANDOFF_TEXT_VIEWS :=
HANDOFF_OTHER_VIEWS :=
HANDOFF_TEXT_ENTRIES :=
HANDOFF_OTHER_ENTRIES :=

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,beam_engine,$(mode),beam_engine_$(mode).sdc,$(ECO2_RESULTS),\
	$(TOP_SIGNOFF_SLOW_LIBS),$(TOP_SIGNOFF_FAST_LIBS))))
$(eval $(call handoff_view,OTHER,beam_engine.gds,$(ECO2_RESULTS)/6_final.gds,eco2-gds))
$(eval $(call handoff_view,OTHER,beam_engine.v,$(ECO2_SIGNOFF)/layout/final.v,eco2-signoff))
$(eval $(call handoff_view,OTHER,beam_engine.pg.v,$(ECO2_SIGNOFF)/layout/final.pg.v,eco2-signoff))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,OTHER,beam_engine_$(corner).spef,\
	$(ECO2_SIGNOFF)/parasitics/$(corner).spef,eco2-signoff)))
$(foreach view,$(ECO2_PARTITION_VIEWS),$(eval $(call handoff_view,OTHER,$(view),$(ECO2_KEPT_HANDOFF)/$(view),handoff)))

$(ECO2_HANDOFF)/beam_engine_flat_timing.txt: $(ECO2_FLAT)/summary.txt $(HANDOFF_SCRIPT)
	@$(PYTHON) $(HANDOFF_SCRIPT) flat $< $@

HANDOFF_OTHER_VIEWS += beam_engine_flat_timing.txt
HANDOFF_OTHER_ENTRIES += --view $(ECO2_HANDOFF)/beam_engine_flat_timing.txt $(ECO2_FLAT)/summary.txt eco2-flat-timing

ECO2_HANDOFF_VIEWS := $(HANDOFF_TEXT_VIEWS) $(HANDOFF_OTHER_VIEWS)
ECO2_HANDOFF_TEXT_VIEWS := $(HANDOFF_TEXT_VIEWS)
ECO2_HANDOFF_ENTRIES := $(HANDOFF_TEXT_ENTRIES) $(HANDOFF_OTHER_ENTRIES)
HANDOFF := $(ECO2_KEPT_HANDOFF)
HANDOFF_TEXT_VIEWS := $(ECO2_KEPT_TEXT_VIEWS)
HANDOFF_OTHER_VIEWS := $(ECO2_KEPT_OTHER_VIEWS)
HANDOFF_TEXT_ENTRIES := $(ECO2_KEPT_TEXT_ENTRIES)
HANDOFF_OTHER_ENTRIES := $(ECO2_KEPT_OTHER_ENTRIES)

$(addprefix $(ECO2_SIGNOFF)/,$(HANDOFF_SIGNOFF_FILES)):
	@test -f $@ || { echo "$@ is missing: make eco2-signoff again"; exit 1; }

$(ECO2_FLAT)/summary.txt:
	@test -f $@ || { echo "$@ is missing: make eco2-flat-timing again"; exit 1; }

.PHONY: eco2-handoff-views eco2-handoff eco2-handoff-commit-views eco2-handoff-flat-check
eco2-handoff-views: $(addprefix $(ECO2_HANDOFF)/,$(ECO2_HANDOFF_TEXT_VIEWS))

eco2-handoff: $(addprefix $(ECO2_HANDOFF)/,$(ECO2_HANDOFF_VIEWS))
	@$(PYTHON) $(HANDOFF_SCRIPT) manifest $(ECO2_HANDOFF)/MANIFEST.tsv $(ECO2_HANDOFF_ENTRIES) \
		--signoff $(ECO2_SIGNOFF) eco2-signoff

handoff: eco2-handoff

# The SDC views and the flat summary are kept in views/eco2, as the release's
# are in views/.
ECO2_VIEWS_DIR := views/eco2

eco2-handoff-commit-views: eco2-handoff
	@mkdir -p $(ECO2_VIEWS_DIR)
	@for view in $(ECO2_HANDOFF_TEXT_VIEWS) beam_engine_flat_timing.txt; do \
		cmp -s $(ECO2_HANDOFF)/$$view $(ECO2_VIEWS_DIR)/$$view && continue; \
		cp $(ECO2_HANDOFF)/$$view $(ECO2_VIEWS_DIR)/$$view || exit 1; \
		echo "$(ECO2_VIEWS_DIR)/$$view written from $(ECO2_HANDOFF)/$$view"; \
	done

eco2-handoff-flat-check: $(ECO2_HANDOFF)/beam_engine_flat_timing.txt
	@$(call handoff_flat_compare,$(ECO2_VIEWS_DIR)/beam_engine_flat_timing.txt,$<)
	@echo "eco2-handoff-flat-check: $(ECO2_VIEWS_DIR)/beam_engine_flat_timing.txt equals $<"

# The changed region of the routed top: spares in use red, the nets that the
# ECO rerouted blue.
$(ECO2_REPORTS)/eco2_region.png: $(ECO2_RESULTS)/6_final.def $(ECO2_BASE_RESULTS)/6_final.def flow/eco2/region_image.py eco/spares.tsv
	$$PYTHON_EXE flow/eco2/region_image.py $(ECO2_RESULTS)/6_final.def $(ECO2_BASE_RESULTS)/6_final.def $@ \
		--spares eco/spares.tsv --plan $(ECO2_PLAN) --width 900 \
		$(foreach lef,$(TOP_PLATFORM_DIR)/lef/sg13g2_tech.lef $(TOP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TOP_MACRO_LEFS),--lef $(abspath $(lef)))

.PHONY: eco2-image
eco2-image: $(ECO2_REPORTS)/eco2_region.png
endif

# New paths of the ECO's routed top, extracted, for its run record.
ifeq ($(ECO2_INNER),)
.PHONY: eco2-paths
eco2-paths: $(ECO2_RESULTS)/6_final.odb
	@$(ECO2_OPENROAD) flow/eco2/paths.tcl > $(ECO2_REPORTS)/paths.txt 2>&1 \
		|| { tail -n 20 $(ECO2_REPORTS)/paths.txt; exit 1; }
	@grep "^paths: " $(ECO2_REPORTS)/paths.txt
endif
