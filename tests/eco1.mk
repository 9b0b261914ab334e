# ==============================================================================
# ECO 1 BENCH ON THE FROZEN RTL
# ==============================================================================
# The patched bench and cases are built on the frozen rtl/, which ignores
# operation bit 2. The target passes only when the delays run fails, and every
# mismatch lies in a phase labelled "delay clear ...". The run prints every
# mismatch, so that none outside those phases goes unseen.
ECO1_FROZEN := $(VERIFY_BUILD)/eco1_frozen
ECO1_FROZEN_RTL = $(shell $(PYTHON) -c \
	'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: eco1-bench-frozen
eco1-bench-frozen: eco1-src
	@test -d $(BENCH_SRAM_MODELS) || { echo "eco1-bench-frozen: no memory models in $(BENCH_SRAM_MODELS)"; exit 1; }
	@rm -rf $(ECO1_FROZEN) && mkdir -p $(ECO1_FROZEN)
	@verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--top-module beam_engine_tb --Mdir $(ECO1_FROZEN)/obj -o bench \
		$(BENCH_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
		$(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		$(BENCH_SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
		$(BENCH_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
		$(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
		$(BENCH_CELL_MODELS)/sg13g2_udp.v $(BENCH_CELL_MODELS)/sg13g2_stdcell.v \
		$(ECO1_FROZEN_RTL) $(ECO1_SRC)/tb/beam_engine_tb.sv \
		> $(ECO1_FROZEN)/build.log 2>&1 || { tail -20 $(ECO1_FROZEN)/build.log; exit 1; }
	@$(ECO1_FROZEN)/obj/bench +test=delays +cases=$(ECO1_SRC)/tests/cases +report_limit=1000000 \
		> $(ECO1_FROZEN)/result.txt 2>&1; \
	grep -m1 "^MISMATCH" $(ECO1_FROZEN)/result.txt; \
	grep "^BENCH" $(ECO1_FROZEN)/result.txt; \
	reported=$$(grep -c "^MISMATCH" $(ECO1_FROZEN)/result.txt); \
	cleared=$$(grep -cE "^MISMATCH test=delays phase [0-9]+ \(delay clear [^)]*\) cycle " $(ECO1_FROZEN)/result.txt); \
	counted=$$(sed -nE 's/^BENCH FAIL test=delays: ([0-9]+) mismatches$$/\1/p' $(ECO1_FROZEN)/result.txt); \
	if [ -z "$$counted" ] || [ $$reported -eq 0 ] || [ $$reported -ne $$cleared ] || [ $$reported -ne $$counted ]; then \
		echo "eco1-bench-frozen: the frozen RTL did not fail the delay clear phases alone ($$cleared of $$reported mismatches)"; \
		exit 1; \
	fi; \
	echo "eco1-bench-frozen: the frozen RTL fails $$(grep "^MISMATCH" $(ECO1_FROZEN)/result.txt | grep -oE "phase [0-9]+ " | sort -u | wc -l) delay clear phases, $$reported mismatches, as it must"

# The patched cases follow the patched model, so a stale case fails here.
ECO1_CASES := $(VERIFY_BUILD)/eco1_cases

.PHONY: eco1-cases-check
eco1-cases-check: eco1-src
	@rm -rf $(ECO1_CASES) && mkdir -p $(ECO1_CASES)
	$(PYTHON) $(ECO1_SRC)/tests/gen_cases.py --out $(ECO1_CASES) > $(ECO1_CASES).log
	diff -r $(ECO1_CASES) $(ECO1_SRC)/tests/cases
