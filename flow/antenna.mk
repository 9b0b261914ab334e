# ==============================================================================
# STRICT ANTENNA CHECK
# ==============================================================================
# The kit's KLayout antenna deck, edited so that a diode protects a gate only
# on the layers that join them, run on each level's GDS. A gate whose
# cumulative ratio is over ANTENNA_MAX_RATIO fails, 200 to 220 may stand. The
# top takes about 13 minutes, the partition about 7.
ANTENNA_BUILD := build/antenna
ANTENNA_MAX_RATIO := 220
ANTENNA_CPUS ?= $(or $(TOP_CPUS),8-11)
ANTENNA_THREADS ?= 2
ANTENNA_TIMEOUT ?= 7200
ANTENNA_TOP_GDS ?= $(or $(TOP_RESULTS),build/beam_engine/results)/6_final.gds
ANTENNA_PARTITION_GDS ?= $(or $(PARTITION_RESULTS),build/beam_partition/results)/6_final.gds

ANTENNA_CHECK = taskset -c $(ANTENNA_CPUS) $(PYTHON) flow/scripts/antenna_strict.py check \
	--max-ratio $(ANTENNA_MAX_RATIO) --threads $(ANTENNA_THREADS) --timeout $(ANTENNA_TIMEOUT)

.PHONY: top-antenna-strict partition-antenna-strict top-antenna-strict-bad
top-antenna-strict:
	$(ANTENNA_CHECK) --gds $(ANTENNA_TOP_GDS) --topcell beam_engine --out $(ANTENNA_BUILD)/top

partition-antenna-strict:
	$(ANTENNA_CHECK) --gds $(ANTENNA_PARTITION_GDS) --topcell beam_partition --out $(ANTENNA_BUILD)/partition

# BAD LAYOUT
# A 200 um Metal2 run on a gate whose driver joins through Metal3 only. The
# target passes when the check fails on exactly that run.
top-antenna-strict-bad:
	$(PYTHON) flow/scripts/antenna_strict.py bad-layout --gds $(ANTENNA_BUILD)/bad/antenna_bad.gds
	@if $(ANTENNA_CHECK) --gds $(ANTENNA_BUILD)/bad/antenna_bad.gds --topcell antenna_bad \
		--out $(ANTENNA_BUILD)/bad; then \
		echo "top-antenna-strict-bad: the bad layout was not caught"; exit 1; \
	fi; \
	if ! grep -Eq "^ +1\.00 +0\.50 +1 +Metal2 +309\.[0-9]+ .* FAIL$$" $(ANTENNA_BUILD)/bad/summary.txt \
		|| [ "$$(grep -Ec "^ +[-0-9.]+ +[-0-9.]+ .*FAIL" $(ANTENNA_BUILD)/bad/summary.txt)" != 1 ]; then \
		echo "top-antenna-strict-bad: the check failed, but not on the Metal2 run alone"; exit 1; \
	fi
	@echo "top-antenna-strict-bad: the bad layout fails as it must"

# ==============================================================================
# DENSITY BEFORE FILL
# ==============================================================================
# The kit's density deck on the top's GDS as it stands, as a report for the
# die's fill (the engine has none): global density per layer against the
# deck's limits, and the windows that break a local rule. It judges nothing,
# and fails only when the deck's table cannot be read in full; the bad target
# shows that on a GDS with one empty cell. About 8 minutes on 4 threads.
DENSITY_BUILD := build/density
DENSITY_REPORT = taskset -c $(ANTENNA_CPUS) $(PYTHON) flow/scripts/density_report.py

.PHONY: top-density-report top-density-report-bad
top-density-report:
	$(DENSITY_REPORT) run --gds $(ANTENNA_TOP_GDS) --topcell beam_engine --out $(DENSITY_BUILD)/top --threads 4

top-density-report-bad:
	$$PYTHON_EXE flow/scripts/density_report.py empty-layout --gds $(DENSITY_BUILD)/bad/empty.gds
	@if $(DENSITY_REPORT) run --gds $(DENSITY_BUILD)/bad/empty.gds --topcell density_empty --out $(DENSITY_BUILD)/bad \
		--threads 2; then echo "top-density-report-bad: a layout with no table was reported"; exit 1; fi
	@echo "top-density-report-bad: the empty layout fails as it must"
