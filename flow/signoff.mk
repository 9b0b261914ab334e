# ==============================================================================
# SIGN-OFF
# ==============================================================================
# Both levels from their sources to GDS, the sign-off
# command on each, then the project's own checks, then ECO 2 on the rebuilt
# top with its own sign-off run and checks. Every step runs even when an earlier check fails, as
# long as what it reads was built; the target fails at the end if any step did.
SIGNOFF_STEPS := partition-final partition-abstract partition-pins top-gds handoff-views \
	partition-signoff top-signoff power-breakdown power-breakdown-bad top-antenna-strict top-antenna-strict-bad partition-antenna-strict partition-check top-check-floorplan partition-check-ties partition-check-ties-bad top-check-ties top-check-ties-bad top-clock-report top-clock-report-bad \
	top-check-clock-buffers top-check-clock-buffers-bad \
	partition-scan-sim partition-scan-sim-bad top-scan-sim reset-x reset-x-gates reset-x-gates-bad flat-timing \
	eco2-synth eco2-gds eco2-handoff-views eco2-signoff top-boundary-timing eco2-routes eco2-masks eco2-masks-bad eco2-check-ties eco2-check-ties-bad \
	eco2-clock-report eco2-antenna-strict eco2-scan-sim eco2-reset-x-gates eco2-flat-timing eco2-bench-frozen \
	eco2-cases-check eco2-time eco2-time-bad \
	handoff handoff-flat-check handoff-bad handoff-sdc-bad eco2-handoff-flat-check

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
