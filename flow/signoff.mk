# ==============================================================================
# SIGN-OFF
# ==============================================================================
# Both levels from their sources to GDS and the ECO on the top, the sign-off
# command on each, then the project's own checks. Every step runs even when an earlier check fails, as
# long as what it reads was built; the target fails at the end if any step did.
SIGNOFF_STEPS := partition-final partition-abstract partition-pins top-gds eco1-gds handoff-views eco1-handoff-views \
	partition-signoff top-signoff eco1-signoff eco1-time-check eco1-time-check-bad power-breakdown power-breakdown-bad top-antenna-strict top-antenna-strict-bad partition-antenna-strict partition-check top-check-floorplan top-clock-report top-clock-report-bad \
	top-check-clock-buffers top-check-clock-buffers-bad \
	partition-scan-sim partition-scan-sim-bad top-scan-sim reset-x reset-x-gates reset-x-gates-bad flat-timing \
	eco1-changes-bad eco1-antenna-strict eco1-scan-sim eco1-reset-x-gates eco1-flat-timing eco1-bench-frozen eco1-cases-check \
	handoff handoff-flat-check eco1-handoff-flat-check handoff-bad handoff-sdc-bad

.PHONY: signoff
signoff:
	@mkdir -p build
	@rm -f build/signoff_steps.txt
	@for step in $(SIGNOFF_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then verdict=pass; else verdict=FAIL; fi; \
		echo "$$step $$verdict $$(( $$(date +%s) - start )) s" | tee -a build/signoff_steps.txt; \
	done
	@echo "make signoff: steps, verdicts and times in build/signoff_steps.txt"
	@! grep -q " FAIL " build/signoff_steps.txt
