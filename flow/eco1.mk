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

# SYNTHESIS
# The patched RTL through the release's own synthesis rule and settings, in
# the ECO's build folder. Its netlist is the ECO's files.synth, and the source
# of the cones that the ECO stage copies into the routed top.
ECO1_DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO1_RTL = $(abspath $(filter-out %/rtl/beam_partition.sv,$(ECO1_DESIGN_FILES)))
ECO1_RESULTS := $(ECO1_BUILD)/results

.PHONY: eco1-synth
eco1-synth: $(ECO1_SRC)/applied.txt
	@$(MAKE) --no-print-directory TOP_BUILD=$(abspath $(ECO1_BUILD)) TOP_RTL_FILES="$(ECO1_RTL)" ECO1_SYNTH_ONLY=1 \
		$(abspath $(ECO1_RESULTS))/1_2_yosys.v

# CHANGED ENDPOINTS
# Both designs as Yosys reads them, after proc and flatten and before any
# mapping, where the rest of the design stays cell for cell the same. The
# endpoints whose cones differ are the registers and cell pins to patch.
ifeq ($(ECO1_SYNTH_ONLY),)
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
	@$(MAKE) --no-print-directory top-scan-sim SCAN_BUILD=build/scan_eco1 SCAN_TOP_RESULTS=$(ECO1_RESULTS)

eco1-reset-x-gates: eco1-scan-sim
	@$(MAKE) --no-print-directory reset-x-gates SCAN_BUILD=build/scan_eco1 SCAN_TOP_RESULTS=$(ECO1_RESULTS) \
		RESET_X_TOP_NETLIST=build/scan_eco1/top/beam_engine.v RESET_X_GATES=build/verif/reset_x_gates_eco1

eco1-flat-timing:
	@test -f $(ECO1_SIGNOFF)/report.json || { echo "eco1-flat-timing: no ECO sign-off run in $(ECO1_SIGNOFF)"; exit 1; }
	@$(MAKE) --no-print-directory flat-timing FLAT_BUILD=build/flat_eco1 FLAT_TOP_SIGNOFF=$(ECO1_SIGNOFF)

eco1-antenna-strict: $(ECO1_RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory top-antenna-strict ANTENNA_BUILD=build/antenna_eco1 \
		ANTENNA_TOP_GDS=$(ECO1_RESULTS)/6_final.gds

# Worst paths of the ECO's routed top, extracted, for its run record.
.PHONY: eco1-paths
eco1-paths: $(ECO1_RESULTS)/6_final.odb
	@$(ECO1_OPENROAD) flow/eco1/paths.tcl > $(ECO1_REPORTS)/paths.txt 2>&1 \
		|| { tail -n 20 $(ECO1_REPORTS)/paths.txt; exit 1; }
	@grep "^paths: " $(ECO1_REPORTS)/paths.txt
endif
