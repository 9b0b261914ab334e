# ==============================================================================
# VERIFICATION
# ==============================================================================
VERIFY_BUILD := build/verify
SIGNOFF := signoff

# The bench, its coverage and its mutants, with the lock compared first.
.PHONY: bench
bench:
	@mkdir -p $(VERIFY_BUILD)
	$(SIGNOFF) run signoff/beam_engine.toml --only lock,design,bench,coverage,mutants \
		--out $(VERIFY_BUILD)/bench

# Bad input: a copy of the top whose status register lets a clear win over a
# flag event in the same cycle. The bench is built on it with the kit's memory
# models, and the target passes only when the frames run fails, on frame_error
# alone and only in the phase that lines a clear up with flag events.
BENCH_BAD := $(VERIFY_BUILD)/clear_wins
BENCH_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_BAD_RTL = $(filter-out rtl/beam_engine.sv,$(shell $(PYTHON) -c \
	'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: bench-clear-bad
bench-clear-bad:
	@test -d $(BENCH_SRAM_MODELS) || { echo "bench-clear-bad: no memory models in $(BENCH_SRAM_MODELS)"; exit 1; }
	@rm -rf $(BENCH_BAD)
	@$(PYTHON) tests/bench/break_status.py rtl/beam_engine.sv $(BENCH_BAD)/beam_engine.sv
	@verilator --binary --timing --build-jobs 1 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--top-module beam_engine_tb --Mdir $(BENCH_BAD)/obj -o bench \
		$(BENCH_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
		$(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		$(BENCH_SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
		$(BENCH_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
		$(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
		$(BENCH_CELL_MODELS)/sg13g2_udp.v $(BENCH_CELL_MODELS)/sg13g2_stdcell.v \
		$(BENCH_BAD_RTL) $(BENCH_BAD)/beam_engine.sv tb/beam_engine_tb.sv \
		> $(BENCH_BAD)/build.log 2>&1 || { tail -20 $(BENCH_BAD)/build.log; exit 1; }
	@$(BENCH_BAD)/obj/bench +test=frames > $(BENCH_BAD)/result.txt 2>&1; \
	grep -E "^(MISMATCH|BENCH)" $(BENCH_BAD)/result.txt | head -6; \
	reported=$$(grep -c "^MISMATCH" $(BENCH_BAD)/result.txt); \
	phase=$$(grep -cE "^MISMATCH test=frames phase [0-9]+ \(clear against flag events\) .* under mask 00000010$$" \
		$(BENCH_BAD)/result.txt); \
	if ! grep -q "^BENCH FAIL" $(BENCH_BAD)/result.txt || [ $$reported -eq 0 ] || [ $$reported -ne $$phase ]; then \
		echo "bench-clear-bad: the clear that wins was not caught"; exit 1; \
	fi; \
	echo "bench-clear-bad: the clear that wins fails as it must"

# Testbench cases follow the reference model; a stale case fails here.
.PHONY: cases-check
cases-check:
	rm -rf $(VERIFY_BUILD)/cases
	mkdir -p $(VERIFY_BUILD)/cases
	$(PYTHON) tests/gen_cases.py --out $(VERIFY_BUILD)/cases > $(VERIFY_BUILD)/cases.log
	diff -r $(VERIFY_BUILD)/cases tests/cases

# Four-state simulation: no control output is unknown once reset has acted.
.PHONY: reset-x
reset-x:
	bash tests/reset_x/run.sh

ci: bench cases-check reset-x

# The same check on the gate-level netlists: the top's, written by the scan
# trace from its newest database, and the partition's routed netlist. No
# layout stage runs for it, so a missing database or netlist fails the target.
RESET_X_GATES := build/verif/reset_x_gates
RESET_X_TOP_NETLIST := build/scan/top/beam_engine.v
RESET_X_PARTITION_NETLIST := build/beam_partition/results/6_final.v

.PHONY: reset-x-gates
reset-x-gates: $(RESET_X_TOP_NETLIST)
	@$(PYTHON) tests/reset_x/run_gates.py --netlist $(RESET_X_TOP_NETLIST) \
		--netlist $(RESET_X_PARTITION_NETLIST) --work $(RESET_X_GATES)/routed

# Bad input: u_partition2 gets a copy whose reset register takes a constant
# high. The target passes only when the simulation fails with that instance's
# sum_valid as the one unknown output.
RESET_X_BAD := $(RESET_X_GATES)/bad

.PHONY: reset-x-gates-bad
reset-x-gates-bad: $(RESET_X_TOP_NETLIST)
	@$(PYTHON) tests/reset_x/break_reset.py --top $(RESET_X_TOP_NETLIST) \
		--partition $(RESET_X_PARTITION_NETLIST) --instance u_partition2 --out $(RESET_X_BAD)
	@$(PYTHON) tests/reset_x/run_gates.py --netlist $(RESET_X_BAD)/beam_engine.v \
		--netlist $(RESET_X_PARTITION_NETLIST) --netlist $(RESET_X_BAD)/beam_partition_broken.v \
		--work $(RESET_X_BAD) > $(RESET_X_BAD)/result.txt 2>&1; \
	status=$$?; grep -E "^(RESET|[0-9]+ in )" $(RESET_X_BAD)/result.txt | head -6; \
	reported=$$(grep -cE "^[0-9]+ in " $(RESET_X_BAD)/result.txt); \
	partition=$$(grep -cE "chain_out_valid [01] status [01]{8} scan_out [01]{4} sum_valid 0x00$$" $(RESET_X_BAD)/result.txt); \
	if [ $$status -eq 0 ] || ! grep -q "^RESET X FAIL" $(RESET_X_BAD)/result.txt \
		|| [ $$reported -eq 0 ] || [ $$reported -ne $$partition ]; then \
		echo "reset-x-gates-bad: the broken reset of u_partition2 was not caught"; exit 1; \
	fi; \
	echo "reset-x-gates-bad: the broken reset of u_partition2 fails as it must"
