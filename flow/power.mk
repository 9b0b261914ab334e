# ==============================================================================
# POWER BREAKDOWN
# ==============================================================================
# Each level's sign-off power by group, and its clock network by cell type and
# by gated net, from the whole run's instance table and the routed netlist.
# The groups must add up to the run's own figures, or the target fails.
POWER_BUILD := build/power
POWER_PARTITION_RUN ?= build/beam_partition/signoff_full
POWER_TOP_RUN ?= build/beam_engine/signoff_full
POWER_BREAKDOWN = $(PYTHON) flow/scripts/power_breakdown.py

.PHONY: power-breakdown power-breakdown-bad
power-breakdown:
	@mkdir -p $(POWER_BUILD)
	$(POWER_BREAKDOWN) --run $(POWER_PARTITION_RUN) --netlist $(PARTITION_RESULTS)/6_final.v \
		--out $(POWER_BUILD)/beam_partition.txt
	$(POWER_BREAKDOWN) --run $(POWER_TOP_RUN) --netlist $(TOP_RESULTS)/6_final.v \
		--block beam_partition=$(POWER_PARTITION_RUN)/report.json --out $(POWER_BUILD)/beam_engine.txt

# The partition's instance table less one clock cell's row must be refused.
power-breakdown-bad:
	@mkdir -p $(POWER_BUILD)/bad/power
	@cp $(POWER_PARTITION_RUN)/report.json $(POWER_BUILD)/bad/
	@cp $(POWER_PARTITION_RUN)/power/clocks.log $(POWER_BUILD)/bad/power/
	@cell=$$(grep -m 1 "^GROUP clock " $(POWER_PARTITION_RUN)/power/clocks.log | cut -d " " -f 3); \
		awk -F '\t' -v cell="$$cell" '$$1 != cell' $(POWER_PARTITION_RUN)/power/instances.tsv \
		> $(POWER_BUILD)/bad/power/instances.tsv; \
		echo "power-breakdown-bad: $$cell left out of the table"
	@if $(POWER_BREAKDOWN) --run $(POWER_BUILD)/bad --netlist $(PARTITION_RESULTS)/6_final.v \
		--out $(POWER_BUILD)/bad/breakdown.txt > $(POWER_BUILD)/bad/log.txt 2>&1; then \
		echo "power-breakdown-bad: the table without a clock cell was read"; exit 1; fi
	@cat $(POWER_BUILD)/bad/log.txt
	@grep -q "clock instances are missing" $(POWER_BUILD)/bad/log.txt
	@echo "power-breakdown-bad: the table without a clock cell is refused as it must be"
