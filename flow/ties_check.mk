# ==============================================================================
# TIES AND SPARES
# ==============================================================================
# Shared ties, spare groups and the release 1.2 boundary on each level's routed
# database. The databases are read as they stand: a missing one fails the
# target, which never starts the layout flow.
TIES_BUILD ?= build/ties_check
TIES_CPUS ?= $(or $(TOP_CPUS),8-11)
TIES_OPENROAD = taskset -c $(TIES_CPUS) $(OPENROAD)
TIES_CHECK := flow/scripts/check_ties_spares.tcl

TIES_DB_partition = $(PARTITION_RESULTS)/6_final.odb
TIES_DB_top = $(TOP_RESULTS)/6_final.odb

# Tie area in um2, loads on a tie, tie to load and cell to spare group in um
# (Manhattan), spare share in percent of the standard-cell area.
TIES_LIMITS_partition = CHECK_TIE_AREA=1362 CHECK_TIE_LOADS=32 CHECK_TIE_DISTANCE=60 \
	CHECK_SPARE_SHARE_MIN=1.5 CHECK_SPARE_SHARE_MAX=3 CHECK_SPARE_REACH=150
TIES_LIMITS_top = CHECK_TIE_AREA=4188 CHECK_TIE_LOADS=32 CHECK_TIE_DISTANCE=60 \
	CHECK_SPARE_SHARE_MIN=1.5 CHECK_SPARE_SHARE_MAX=3 CHECK_SPARE_REACH=150

# Tie net capacitance in fF at slow, with the extracted wire times the slow
# corner's scale.
TIES_CAPACITANCE = CHECK_TIE_CAPACITANCE=225 CHECK_WIRE_SCALE=1.12

TIES_ENV_partition = CHECK_LEVEL=partition CHECK_LEF=views/beam_partition.lef \
	CHECK_PIN_MAP=views/beam_partition_pins.rst $(TIES_LIMITS_partition) $(TIES_CAPACITANCE) \
	CHECK_SPEF=$(PARTITION_RESULTS)/6_final.spef CHECK_LIBERTY="$(PARTITION_SLOW_LIBS)"
TIES_ENV_top = CHECK_LEVEL=top CHECK_PORTS=views/beam_engine_ports.txt $(TIES_LIMITS_top) $(TIES_CAPACITANCE) \
	CHECK_SPEF=$(TOP_RESULTS)/6_final.spef CHECK_LIBERTY="$(TOP_SLOW_LIBS)"

# $(1) level
define ties_check
.PHONY: $(1)-check-ties
$(1)-check-ties:
	@mkdir -p $(TIES_BUILD)
	@echo "$(1)-check-ties: $(TIES_DB_$(1))"
	@$(TIES_ENV_$(1)) CHECK_DB=$(TIES_DB_$(1)) $(TIES_OPENROAD) $(TIES_CHECK) > $(TIES_BUILD)/$(1).txt 2>&1; \
	status=$$$$?; grep -E "^(PASS|FAIL|FIGURE|cells|CHECK)" $(TIES_BUILD)/$(1).txt; \
	grep -q "^CHECK" $(TIES_BUILD)/$(1).txt || tail -n 5 $(TIES_BUILD)/$(1).txt; \
	[ $$$$status -eq 0 ] && grep -q "^CHECK PASS" $(TIES_BUILD)/$(1).txt

# BAD LAYOUTS
# Copies of the routed database with one spare output joined to a signal net,
# with 33 loads on one tie, and with two full ties' loads on one. The target passes only when the check fails on
# each copy, on the item that the copy breaks.
.PHONY: $(1)-check-ties-bad
$(1)-check-ties-bad:
	@mkdir -p $(TIES_BUILD)/bad
	@for case in spare-output:spare_outputs tie-overload:tie_loads tie-heavy:tie_capacitance; do \
		mode=$$$${case%%:*}; item=$$$${case##*:}; copy=$(TIES_BUILD)/bad/$(1)_$$$$mode.odb; \
		report=$(TIES_BUILD)/bad/$(1)_$$$$mode.txt; \
		BREAK_INPUT=$(TIES_DB_$(1)) BREAK_OUTPUT=$$$$copy BREAK_MODE=$$$$mode \
			$(TIES_OPENROAD) tests/ties/break_layout.tcl > $(TIES_BUILD)/bad/$(1)_$$$$mode.log 2>&1 \
			|| { tail -n 5 $(TIES_BUILD)/bad/$(1)_$$$$mode.log; exit 1; }; \
		grep "^break_layout:" $(TIES_BUILD)/bad/$(1)_$$$$mode.log; \
		$(TIES_ENV_$(1)) CHECK_DB=$$$$copy $(TIES_OPENROAD) $(TIES_CHECK) > $$$$report 2>&1; \
		status=$$$$?; grep -E "^(FAIL|CHECK)" $$$$report; \
		if [ $$$$status -eq 0 ] || ! grep -q "^FAIL  $$$$item:" $$$$report; then \
			echo "$(1)-check-ties-bad: the $$$$mode copy was not caught on $$$$item"; exit 1; \
		fi; \
		echo "$(1)-check-ties-bad: the $$$$mode copy fails on $$$$item as it must"; \
	done
endef
$(foreach level,partition top,$(eval $(call ties_check,$(level))))

# PORT LIST OF THE TOP
# Written once from the release 1.2 top and committed by hand as
# views/beam_engine_ports.txt.
TOP_PORTS_REFERENCE ?=

.PHONY: top-port-positions
top-port-positions:
	@test -n "$(TOP_PORTS_REFERENCE)" || { echo "top-port-positions: set TOP_PORTS_REFERENCE to the routed top's 6_final.odb"; exit 1; }
	@mkdir -p $(TIES_BUILD)
	@PORTS_DB=$(TOP_PORTS_REFERENCE) PORTS_OUTPUT=$(TIES_BUILD)/beam_engine_ports.txt \
		$(TIES_OPENROAD) flow/scripts/port_positions.tcl > $(TIES_BUILD)/port_positions.log 2>&1 \
		|| { tail -n 5 $(TIES_BUILD)/port_positions.log; exit 1; }
	@grep "^port_positions:" $(TIES_BUILD)/port_positions.log
