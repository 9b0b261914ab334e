# ==============================================================================
# CLOCK REPORT OF THE TOP
# ==============================================================================
# Insertion delay and skew of the top's clock by region, and at each
# partition's registers through its timing view, at both corners. The routed
# database is read with its SPEF, or else the clock tree stage's with placement
# estimates. Databases are read as they stand: a missing one fails the target,
# which never starts the layout flow.
CLOCK_BUILD := build/clock_report
CLOCK_CPUS ?= $(TOP_CPUS)
CLOCK_TOP_DB ?= $(firstword $(wildcard $(TOP_RESULTS)/6_final.odb) $(TOP_RESULTS)/4_1_cts.odb)
CLOCK_TOP_SPEF ?= $(if $(filter %/6_final.odb,$(CLOCK_TOP_DB)),$(TOP_RESULTS)/6_final.spef)
CLOCK_SDC := constraints/beam_engine_func.sdc
CLOCK_OPENROAD = env TOP_PLATFORM_DIR=$(TOP_PLATFORM_DIR) TOP_SLOW_LIBS="$(TOP_SIGNOFF_SLOW_LIBS)" \
	TOP_FAST_LIBS="$(TOP_SIGNOFF_FAST_LIBS)" TOP_SDC=$(CLOCK_SDC) \
	taskset -c $(CLOCK_CPUS) openroad -no_init -no_splash -threads 1 -exit

$(CLOCK_BUILD)/stamps/report.hash: FORCE
	@$(HASH) $@ flow/scripts/clock_report.tcl flow/beam_engine/common.tcl flow/scripts/corner_spef.tcl $(CLOCK_SDC) \
		$(TOP_SIGNOFF_SLOW_LIBS) $(TOP_SIGNOFF_FAST_LIBS) $(CLOCK_TOP_DB) $(CLOCK_TOP_SPEF)

$(CLOCK_BUILD)/report/clock_report.txt: $(CLOCK_BUILD)/stamps/report.hash
	@mkdir -p $(@D)
	@rm -f $@
	@echo "top-clock-report: $(CLOCK_TOP_DB), $(or $(CLOCK_TOP_SPEF),placement estimates)"
	@CLOCK_DB=$(CLOCK_TOP_DB) CLOCK_SPEF=$(CLOCK_TOP_SPEF) CLOCK_WORK=$(@D) CLOCK_REPORT=$@ \
		$(CLOCK_OPENROAD) flow/scripts/clock_report.tcl > $(@D)/clock_report.log 2>&1 \
		|| { tail -n 20 $(@D)/clock_report.log; exit 1; }
	@test -s $@

.PHONY: top-clock-report
top-clock-report: $(CLOCK_BUILD)/report/clock_report.txt
	@cat $<

# The placed database has no clock tree, and the report must refuse it.
CLOCK_BAD_DB ?= $(TOP_RESULTS)/3_4_detail_place.odb

.PHONY: top-clock-report-bad
top-clock-report-bad:
	@mkdir -p $(CLOCK_BUILD)/bad
	@test -f $(CLOCK_BAD_DB) || { echo "top-clock-report-bad: no $(CLOCK_BAD_DB)"; exit 1; }
	@CLOCK_DB=$(CLOCK_BAD_DB) CLOCK_SPEF= CLOCK_WORK=$(CLOCK_BUILD)/bad CLOCK_REPORT=$(CLOCK_BUILD)/bad/clock_report.txt \
		$(CLOCK_OPENROAD) flow/scripts/clock_report.tcl > $(CLOCK_BUILD)/bad/clock_report.log 2>&1; \
	status=$$?; grep "clock_report:" $(CLOCK_BUILD)/bad/clock_report.log | tail -n 1; \
	if [ $$status -eq 0 ] || ! grep -q "the tree is not built" $(CLOCK_BUILD)/bad/clock_report.log; then \
		echo "top-clock-report-bad: the database without a tree was not refused"; exit 1; \
	fi; \
	echo "top-clock-report-bad: the database without a tree is refused as it must be"

# CLOCK BUFFER PLACEMENT
# Every tree cell within CLOCK_BUFFER_LIMIT um of the pins that it drives.
# The bad case moves one tree cell of the west strip into the spine, and the
# check must name it.
CLOCK_BUFFER_LIMIT ?= 550
CLOCK_CHECK = taskset -c $(CLOCK_CPUS) openroad -no_init -no_splash -threads 1 -exit flow/beam_engine/check_clock_tree.tcl

.PHONY: top-check-clock-buffers top-check-clock-buffers-bad
top-check-clock-buffers:
	@mkdir -p $(CLOCK_BUILD)/buffers
	@test -f $(CLOCK_TOP_DB) || { echo "top-check-clock-buffers: no $(CLOCK_TOP_DB)"; exit 1; }
	@CLOCK_CHECK_DB=$(CLOCK_TOP_DB) CLOCK_CHECK_LIMIT=$(CLOCK_BUFFER_LIMIT) $(CLOCK_CHECK) \
		> $(CLOCK_BUILD)/buffers/check.log 2>&1; \
	status=$$?; grep "^check_clock_buffers:" $(CLOCK_BUILD)/buffers/check.log | head -n 13; \
	grep "^Error" $(CLOCK_BUILD)/buffers/check.log; \
	exit $$status

top-check-clock-buffers-bad:
	@mkdir -p $(CLOCK_BUILD)/buffers_bad
	@test -f $(CLOCK_TOP_DB) || { echo "top-check-clock-buffers-bad: no $(CLOCK_TOP_DB)"; exit 1; }
	@CLOCK_CHECK_DB=$(CLOCK_TOP_DB) CLOCK_CHECK_LIMIT=$(CLOCK_BUFFER_LIMIT) CLOCK_CHECK_DISPLACE=1 $(CLOCK_CHECK) \
		> $(CLOCK_BUILD)/buffers_bad/check.log 2>&1; \
	status=$$?; log=$(CLOCK_BUILD)/buffers_bad/check.log; \
	moved=$$(sed -n 's/^check_clock_buffers: moved \([^ ]*\) to .*/\1/p' $$log); \
	grep -e "^check_clock_buffers: moved" -e "^Error" $$log; \
	if [ $$status -eq 0 ] || [ -z "$$moved" ] || ! grep "^Error" $$log | grep -qF "$$moved"; then \
		echo "top-check-clock-buffers-bad: the displaced cell was not caught"; exit 1; \
	fi; \
	echo "top-check-clock-buffers-bad: the displaced cell $$moved is caught as it must be"
