# ==============================================================================
# HAND-OFF
# ==============================================================================
# The views of both levels in one folder, taken from the routed databases, the
# abstract and the two sign-off runs, with a manifest of their checksums. The
# small text views are written first by handoff-views, so that the sign-off
# runs can compare them with the committed ones in views/.
HANDOFF := build/handoff
HANDOFF_SCRIPT := flow/scripts/handoff.py
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift
HANDOFF_PARTITION_SIGNOFF := $(FLAT_PARTITION_SIGNOFF)
HANDOFF_TOP_SIGNOFF := $(FLAT_TOP_SIGNOFF)

HANDOFF_TEXT_VIEWS :=
HANDOFF_OTHER_VIEWS :=
HANDOFF_TEXT_ENTRIES :=
HANDOFF_OTHER_ENTRIES :=

# $(1) TEXT (the views of handoff-views) or OTHER, $(2) view, $(3) source,
# $(4) target that writes the source, $(5) comment syntax for the line that
# names it, or none for a plain copy
define handoff_view
$$(HANDOFF)/$(strip $(2)): $(strip $(3)) $$(HANDOFF_SCRIPT)
	@$$(PYTHON) $$(HANDOFF_SCRIPT) copy $(strip $(3)) $$@ $(if $(5),--comment $(5) $(if $(filter-out repository,$(4)),--target $(4)))

HANDOFF_$(1)_VIEWS += $(strip $(2))
HANDOFF_$(1)_ENTRIES += --view $$(HANDOFF)/$(strip $(2)) $(strip $(3)) $(4)
endef

# ABSTRACT AND PIN MAP
$(eval $(call handoff_view,TEXT,beam_partition.lef,$(PARTITION_ABSTRACT)/beam_partition.lef,partition-abstract-lef,lef))
$(foreach corner,slow typ fast,$(eval $(call handoff_view,TEXT,beam_partition_$(corner).lib,\
	$(PARTITION_ABSTRACT)/beam_partition_$(corner).lib,partition-abstract-lib,liberty)))
$(eval $(call handoff_view,TEXT,beam_partition_pins.rst,doc/partition_pins.rst,partition-pins))

# CONSTRAINTS
# The partition's one constraint set, which every instance uses, with its
# budgets in the comments of the source files. The source files take the port
# budgets' reference register from the sign-off command's helper, which an
# integrator does not have. Each view names the register that the helper
# picks on its level's routed layout, found in a session of each mode.
HANDOFF_REFERENCE = $(HANDOFF)_reference
HANDOFF_REFERENCE_SCRIPT := flow/scripts/clock_reference.tcl
HANDOFF_SDC_HELPER := /opt/signoff/sdc.tcl

# $(1) level, $(2) mode, $(3) view, $(4) results folder, $(5) slow Liberty,
# $(6) fast Liberty
define handoff_sdc
$$(HANDOFF_REFERENCE)/stamps/$(1)_$(2).hash: $(4)/6_final.odb $(4)/6_final.spef FORCE
	@$$(HASH) $$@ $(4)/6_final.odb $(4)/6_final.spef constraints/$(1)_$(2).sdc $(5) $(6) \
		$$(HANDOFF_REFERENCE_SCRIPT) flow/scripts/corner_spef.tcl $$(HANDOFF_SDC_HELPER)

$$(HANDOFF_REFERENCE)/$(1)_$(2).txt: $$(HANDOFF_REFERENCE)/stamps/$(1)_$(2).hash
	@mkdir -p $$(@D)
	@rm -f $$@
	@REFERENCE_DB=$(4)/6_final.odb REFERENCE_SPEF=$(4)/6_final.spef REFERENCE_SDC=constraints/$(1)_$(2).sdc \
		REFERENCE_SLOW_LIBS="$(5)" REFERENCE_FAST_LIBS="$(6)" REFERENCE_HELPER=$$(HANDOFF_SDC_HELPER) \
		REFERENCE_CLOCK=clk REFERENCE_OUTPUT=$$@ \
		$$(OPENROAD) $$(HANDOFF_REFERENCE_SCRIPT) > $$(@D)/$(1)_$(2).log 2>&1 \
		|| { tail -n 20 $$(@D)/$(1)_$(2).log; exit 1; }
	@test -s $$@ || { echo "$$@ was not written, see $$(@D)/$(1)_$(2).log"; exit 1; }
	@grep -h "^clock_reference: " $$(@D)/$(1)_$(2).log

$$(HANDOFF)/$(3): constraints/$(1)_$(2).sdc $$(HANDOFF_REFERENCE)/$(1)_$(2).txt $$(HANDOFF_SCRIPT)
	@$$(PYTHON) $$(HANDOFF_SCRIPT) sdc constraints/$(1)_$(2).sdc $$(HANDOFF_REFERENCE)/$(1)_$(2).txt $$@

HANDOFF_TEXT_VIEWS += $(3)
HANDOFF_TEXT_ENTRIES += --view $$(HANDOFF)/$(3) constraints/$(1)_$(2).sdc repository
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,beam_partition,$(mode),beam_partition_constraints_$(mode).sdc,$(PARTITION_RESULTS),\
	$(PARTITION_SLOW_LIBS),$(PARTITION_FAST_LIBS))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,beam_engine,$(mode),beam_engine_$(mode).sdc,$(TOP_RESULTS),\
	$(TOP_SIGNOFF_SLOW_LIBS),$(TOP_SIGNOFF_FAST_LIBS))))

# GDS
$(eval $(call handoff_view,OTHER,beam_partition.gds,$(PARTITION_RESULTS)/6_final.gds,partition-gds))
$(eval $(call handoff_view,OTHER,beam_engine.gds,$(TOP_RESULTS)/6_final.gds,top-gds))

# NETLISTS AND PARASITICS
# Both come from the sign-off runs: the netlists that they checked and the
# parasitics that they extracted for each corner, named as those netlists are.
HANDOFF_SIGNOFF_FILES = layout/final.v layout/final.pg.v $(foreach corner,$(HANDOFF_CORNERS),parasitics/$(corner).spef)

$(eval $(call handoff_view,OTHER,beam_partition.v,$(HANDOFF_PARTITION_SIGNOFF)/layout/final.v,partition-signoff))
$(eval $(call handoff_view,OTHER,beam_partition.pg.v,$(HANDOFF_PARTITION_SIGNOFF)/layout/final.pg.v,partition-signoff))
$(eval $(call handoff_view,OTHER,beam_engine.v,$(HANDOFF_TOP_SIGNOFF)/layout/final.v,top-signoff))
$(eval $(call handoff_view,OTHER,beam_engine.pg.v,$(HANDOFF_TOP_SIGNOFF)/layout/final.pg.v,top-signoff))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,OTHER,beam_partition_$(corner).spef,\
	$(HANDOFF_PARTITION_SIGNOFF)/parasitics/$(corner).spef,partition-signoff)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,OTHER,beam_engine_$(corner).spef,\
	$(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef,top-signoff)))

# A sign-off run starts only when its folder has no report. An older run is
# caught by the manifest, which compares its inputs with the views' sources.
$(HANDOFF_PARTITION_SIGNOFF)/report.json:
	$(MAKE) --no-print-directory partition-signoff

$(HANDOFF_TOP_SIGNOFF)/report.json:
	$(MAKE) --no-print-directory top-signoff

$(addprefix $(HANDOFF_PARTITION_SIGNOFF)/,$(HANDOFF_SIGNOFF_FILES)): | $(HANDOFF_PARTITION_SIGNOFF)/report.json
	@test -f $@ || { echo "$@ is missing: make partition-signoff again"; exit 1; }

$(addprefix $(HANDOFF_TOP_SIGNOFF)/,$(HANDOFF_SIGNOFF_FILES)): | $(HANDOFF_TOP_SIGNOFF)/report.json
	@test -f $@ || { echo "$@ is missing: make top-signoff again"; exit 1; }

# FLAT TIMING
# Each session's report and paths as written. The summary is committed too,
# in a form without run times and input checksums.
HANDOFF_FLAT = $(FLAT_BUILD)/signoff
HANDOFF_FLAT_SESSIONS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
HANDOFF_FLAT_FILES = $(foreach session,$(HANDOFF_FLAT_SESSIONS),$(session).txt $(session)_paths.rpt)

$(foreach file,$(HANDOFF_FLAT_FILES),$(eval $(call handoff_view,OTHER,beam_engine_flat_$(file),$(HANDOFF_FLAT)/$(file),flat-timing)))

$(addprefix $(HANDOFF_FLAT)/,$(HANDOFF_FLAT_FILES)): | $(HANDOFF_FLAT)/summary.txt
	@test -f $@ || { echo "$@ is missing: make flat-timing again"; exit 1; }

$(HANDOFF)/beam_engine_flat_timing.txt: $(HANDOFF_FLAT)/summary.txt $(HANDOFF_SCRIPT)
	@$(PYTHON) $(HANDOFF_SCRIPT) flat $< $@

HANDOFF_OTHER_VIEWS += beam_engine_flat_timing.txt
HANDOFF_OTHER_ENTRIES += --view $(HANDOFF)/beam_engine_flat_timing.txt $(HANDOFF_FLAT)/summary.txt flat-timing

# TARGETS
# The manifest is written again on every run, since the commit can change
# while the views stay as they are.
HANDOFF_SIGNOFF_RUNS = --signoff $(HANDOFF_PARTITION_SIGNOFF) partition-signoff --signoff $(HANDOFF_TOP_SIGNOFF) top-signoff

.PHONY: handoff-views handoff
handoff-views: $(addprefix $(HANDOFF)/,$(HANDOFF_TEXT_VIEWS))

handoff: handoff-views $(addprefix $(HANDOFF)/,$(HANDOFF_OTHER_VIEWS))
	@$(PYTHON) $(HANDOFF_SCRIPT) manifest $(HANDOFF)/MANIFEST.tsv $(HANDOFF_TEXT_ENTRIES) $(HANDOFF_OTHER_ENTRIES) \
		$(HANDOFF_SIGNOFF_RUNS)

# COMMITTED VIEWS
# The small text views are kept in views/, and the sign-off runs compare them
# with the ones just built. Copy them after a run that changes them.
HANDOFF_VIEWS_DIR := views
HANDOFF_COMMITTED = $(HANDOFF_TEXT_VIEWS) beam_engine_flat_timing.txt

.PHONY: handoff-commit-views
handoff-commit-views: handoff
	@mkdir -p $(HANDOFF_VIEWS_DIR)
	@for view in $(HANDOFF_COMMITTED); do \
		cmp -s $(HANDOFF)/$$view $(HANDOFF_VIEWS_DIR)/$$view && continue; \
		cp $(HANDOFF)/$$view $(HANDOFF_VIEWS_DIR)/$$view || exit 1; \
		echo "$(HANDOFF_VIEWS_DIR)/$$view written from $(HANDOFF)/$$view"; \
	done

# The flat summary is written after both sign-off runs, so it is compared here.
HANDOFF_FLAT_COMMITTED = $(HANDOFF_VIEWS_DIR)/beam_engine_flat_timing.txt
handoff_flat_compare = cmp $(1) $(2) || { echo "handoff-flat-check: $(1) differs from $(2)"; exit 1; }

.PHONY: handoff-flat-check
handoff-flat-check: $(HANDOFF)/beam_engine_flat_timing.txt
	@$(call handoff_flat_compare,$(HANDOFF_FLAT_COMMITTED),$<)
	@echo "handoff-flat-check: $(HANDOFF_FLAT_COMMITTED) equals $<"

# BAD INPUTS
# The manifest of the text views and a partition GDS that was never written:
# the target passes only when the manifest fails on that view and writes
# nothing. Then the flat summary with its functional slacks changed, which
# the comparison must refuse.
HANDOFF_BAD := build/handoff_bad

.PHONY: handoff-bad
handoff-bad: handoff-views $(HANDOFF)/beam_engine_flat_timing.txt
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)/views
	@cp $(addprefix $(HANDOFF)/,$(HANDOFF_TEXT_VIEWS)) $(HANDOFF_BAD)/views/
	@$(PYTHON) $(HANDOFF_SCRIPT) manifest $(HANDOFF_BAD)/views/MANIFEST.tsv \
		$(subst $(HANDOFF)/,$(HANDOFF_BAD)/views/,$(HANDOFF_TEXT_ENTRIES)) \
		--view $(HANDOFF_BAD)/views/beam_partition.gds $(PARTITION_RESULTS)/6_final.gds partition-gds \
		> $(HANDOFF_BAD)/manifest.txt 2>&1; \
	status=$$?; cat $(HANDOFF_BAD)/manifest.txt; \
	if [ $$status -eq 0 ] || [ -e $(HANDOFF_BAD)/views/MANIFEST.tsv ] \
		|| ! grep -q "^handoff: view $(HANDOFF_BAD)/views/beam_partition.gds is missing$$" $(HANDOFF_BAD)/manifest.txt; then \
		echo "handoff-bad: the missing view was not caught"; exit 1; \
	fi; \
	echo "handoff-bad: the manifest fails on the missing view as it must"
	@sed -E '/^flat \| func /s/\| [+-][0-9]+\.[0-9]{3} /| +9.999 /' $(HANDOFF)/beam_engine_flat_timing.txt \
		> $(HANDOFF_BAD)/beam_engine_flat_timing.txt
	@if ( $(call handoff_flat_compare,$(HANDOFF_BAD)/beam_engine_flat_timing.txt,$(HANDOFF)/beam_engine_flat_timing.txt) ) \
		> $(HANDOFF_BAD)/flat_check.txt 2>&1; then \
		echo "handoff-bad: the changed flat summary was not caught"; exit 1; \
	fi
	@grep "^handoff-flat-check" $(HANDOFF_BAD)/flat_check.txt
	@echo "handoff-bad: the comparison fails on the changed flat summary as it must"

# The partition's functional constraints without the helper's source line,
# its reference without the register, as an ideal clock would leave it, and
# the shift mode's reference given to the functional constraints. The target
# passes only when each of the three fails with its own message and writes no
# view.
HANDOFF_SDC_BAD = $(HANDOFF_REFERENCE)/bad
HANDOFF_SDC_BAD_SOURCE := constraints/beam_partition_func.sdc
HANDOFF_SDC_BAD_REFERENCE = $(HANDOFF_REFERENCE)/beam_partition_func.txt

.PHONY: handoff-sdc-bad
handoff-sdc-bad: $(HANDOFF_SDC_BAD_REFERENCE) $(HANDOFF_REFERENCE)/beam_partition_shift.txt
	@rm -rf $(HANDOFF_SDC_BAD)
	@mkdir -p $(HANDOFF_SDC_BAD)
	@grep -v -x "source /opt/signoff/sdc.tcl" $(HANDOFF_SDC_BAD_SOURCE) > $(HANDOFF_SDC_BAD)/no_helper.sdc
	@grep -v "^reference_pin" $(HANDOFF_SDC_BAD_REFERENCE) > $(HANDOFF_SDC_BAD)/no_pin.txt
	@for case in "no_helper $(HANDOFF_SDC_BAD)/no_helper.sdc $(HANDOFF_SDC_BAD_REFERENCE) must hold the line" \
		"no_pin $(HANDOFF_SDC_BAD_SOURCE) $(HANDOFF_SDC_BAD)/no_pin.txt names no reference pin" \
		"other_mode $(HANDOFF_SDC_BAD_SOURCE) $(HANDOFF_REFERENCE)/beam_partition_shift.txt was found with"; do \
		set -- $$case; name=$$1; input=$$2; reference=$$3; shift 3; \
		$(PYTHON) $(HANDOFF_SCRIPT) sdc $$input $$reference $(HANDOFF_SDC_BAD)/view_$$name.sdc \
			> $(HANDOFF_SDC_BAD)/$$name.log 2>&1; \
		status=$$?; cat $(HANDOFF_SDC_BAD)/$$name.log; \
		if [ $$status -eq 0 ] || [ -e $(HANDOFF_SDC_BAD)/view_$$name.sdc ] \
			|| ! grep -q -F "$$*" $(HANDOFF_SDC_BAD)/$$name.log; then \
			echo "handoff-sdc-bad: the $$name case was not caught"; exit 1; \
		fi; \
		echo "handoff-sdc-bad: the $$name case fails as it must"; \
	done
