# ==============================================================================
# FLAT TIMING
# ==============================================================================
# Both levels timed flat from their sign-off folders, one sta session for each
# mode and corner, each instance's port arrivals held to the partition's budgets.
FLAT_BUILD := build/flat
FLAT_JOBS := 4
FLAT_CORNERS := slow_1p08V_125C fast_1p32V_m40C
FLAT_PARTITION_SIGNOFF ?= build/beam_partition/signoff_full
FLAT_TOP_SIGNOFF ?= build/beam_engine/signoff_full

FLAT_SCRIPTS := flow/scripts/flat_timing.py flow/scripts/flat_timing.tcl
FLAT_SDC := $(foreach level,beam_engine beam_partition,$(foreach mode,func shift,constraints/$(level)_$(mode).sdc))
FLAT_PARTITION_INPUTS = $(FLAT_PARTITION_SIGNOFF)/layout/final.v \
	$(foreach corner,$(FLAT_CORNERS),$(FLAT_PARTITION_SIGNOFF)/parasitics/$(corner).spef)
FLAT_TOP_INPUTS = $(FLAT_TOP_SIGNOFF)/layout/final.v \
	$(foreach corner,$(FLAT_CORNERS),$(FLAT_TOP_SIGNOFF)/parasitics/$(corner).spef)

$(FLAT_BUILD)/stamps/signoff.hash: FORCE
	@$(HASH) $@ $(FLAT_SCRIPTS) $(FLAT_SDC) $(FLAT_PARTITION_INPUTS) $(FLAT_TOP_INPUTS)

$(FLAT_BUILD)/signoff/summary.txt: $(FLAT_BUILD)/stamps/signoff.hash
	$(PYTHON) flow/scripts/flat_timing.py --partition-signoff $(FLAT_PARTITION_SIGNOFF) \
		--top-signoff $(FLAT_TOP_SIGNOFF) --out $(@D) --jobs $(FLAT_JOBS)

.PHONY: flat-timing
flat-timing: $(FLAT_BUILD)/signoff/summary.txt

# ESTIMATE ON THE PLACED TOP
# Until the top has a sign-off folder, its netlist is written from the placed
# database. FLAT_TOP_WIRES=none times the top without parasitics, placement
# with the placement estimate's. Every line of the result says which.
FLAT_TOP_PLACED ?= build/beam_engine/results/3_4_detail_place.odb
FLAT_TOP_WIRES ?= none

$(FLAT_BUILD)/stamps/estimate_$(FLAT_TOP_WIRES).hash: FORCE
	@$(HASH) $@ $(FLAT_SCRIPTS) $(FLAT_SDC) $(FLAT_PARTITION_INPUTS) $(FLAT_TOP_PLACED)

$(FLAT_BUILD)/estimate_$(FLAT_TOP_WIRES)/summary.txt: $(FLAT_BUILD)/stamps/estimate_$(FLAT_TOP_WIRES).hash
	$(PYTHON) flow/scripts/flat_timing.py --partition-signoff $(FLAT_PARTITION_SIGNOFF) \
		--top-placed $(FLAT_TOP_PLACED) --top-wires $(FLAT_TOP_WIRES) --out $(@D) --jobs $(FLAT_JOBS)

.PHONY: flat-timing-estimate
flat-timing-estimate: $(FLAT_BUILD)/estimate_$(FLAT_TOP_WIRES)/summary.txt
