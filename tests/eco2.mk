# ==============================================================================
# ECO 2 BENCH ON THE RELEASE 1.3 RTL
# ==============================================================================
# The patched bench and cases are built on main's rtl/, which ignores operation
# bit 3. The target passes only when the head run fails, every mismatch lies
# in a phase labelled "head override ...", and the phases whose outcome bit 3
# does not change pass. The run prints every mismatch, so that none outside
# those phases goes unseen.
ECO2_FROZEN := $(VERIFY_BUILD)/eco2_frozen
ECO2_FROZEN_RTL = $(shell $(PYTHON) -c \
	'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO2_UNCHANGED := for all chips|for another chip|at an engine strapped to 0|at an engine strapped to 7|seen by the next engine|during the memory clear

.PHONY: eco2-bench-frozen
eco2-bench-frozen: eco2-src
	@test -d $(BENCH_SRAM_MODELS) || { echo "eco2-bench-frozen: no memory models in $(BENCH_SRAM_MODELS)"; exit 1; }
	@rm -rf $(ECO2_FROZEN) && mkdir -p $(ECO2_FROZEN)
	@verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--top-module beam_engine_tb --Mdir $(ECO2_FROZEN)/obj -o bench \
		$(BENCH_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
		$(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		$(BENCH_SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
		$(BENCH_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
		$(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
		$(BENCH_CELL_MODELS)/sg13g2_udp.v $(BENCH_CELL_MODELS)/sg13g2_stdcell.v \
		$(ECO2_FROZEN_RTL) $(ECO2_SRC)/tb/beam_engine_tb.sv \
		> $(ECO2_FROZEN)/build.log 2>&1 || { tail -20 $(ECO2_FROZEN)/build.log; exit 1; }
	@$(ECO2_FROZEN)/obj/bench +test=head +cases=$(ECO2_SRC)/tests/cases +report_limit=1000000 \
		> $(ECO2_FROZEN)/result.txt 2>&1; \
	grep -m1 "^MISMATCH" $(ECO2_FROZEN)/result.txt; \
	grep "^BENCH" $(ECO2_FROZEN)/result.txt; \
	reported=$$(grep -c "^MISMATCH" $(ECO2_FROZEN)/result.txt); \
	override=$$(grep -cE "^MISMATCH test=head phase [0-9]+ \(head override [^)]*\) cycle " $(ECO2_FROZEN)/result.txt); \
	unchanged=$$(grep -cE "^MISMATCH test=head phase [0-9]+ \(head override ($(ECO2_UNCHANGED))\) cycle " $(ECO2_FROZEN)/result.txt); \
	counted=$$(sed -nE 's/^BENCH FAIL test=head: ([0-9]+) mismatches$$/\1/p' $(ECO2_FROZEN)/result.txt); \
	phases=$$(grep -cE "^phase [0-9]+ \(head override [^)]*\): [0-9]+ cycles" $(ECO2_FROZEN)/result.txt); \
	failed=$$(grep "^MISMATCH" $(ECO2_FROZEN)/result.txt | grep -oE "phase [0-9]+ " | sort -u | wc -l); \
	if [ -z "$$counted" ] || [ $$reported -eq 0 ] || [ $$reported -ne $$override ] || [ $$reported -ne $$counted ] \
		|| [ $$unchanged -ne 0 ]; then \
		echo "eco2-bench-frozen: the 1.3 RTL did not fail the head override phases alone ($$override of $$reported mismatches, $$unchanged in unchanged phases)"; \
		exit 1; \
	fi; \
	echo "eco2-bench-frozen: the 1.3 RTL fails $$failed of $$phases head override phases, $$reported mismatches, as it must"

# The patched cases follow the patched model, so a stale case fails here.
ECO2_CASES := $(VERIFY_BUILD)/eco2_cases

.PHONY: eco2-cases-check
eco2-cases-check: eco2-src
	@rm -rf $(ECO2_CASES) && mkdir -p $(ECO2_CASES)
	$(PYTHON) $(ECO2_SRC)/tests/gen_cases.py --out $(ECO2_CASES) > $(ECO2_CASES).log
	diff -r $(ECO2_CASES) $(ECO2_SRC)/tests/cases
