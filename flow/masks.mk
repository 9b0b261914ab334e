# ==============================================================================
# MASK XOR OF ECO 2
# ==============================================================================
# The release 1.3 top against the ECO 2 top, flat, layer by layer, with the
# kit's layer names. Metal and via layers may change, every other layer must
# not. The GDS files are read as they stand: a missing one fails the target,
# which never starts the layout flow. About 2.5 minutes on 4 threads.
MASKS_BASE_GDS ?= build/beam_engine/results/6_final.gds
MASKS_NEW_GDS ?= build/beam_engine_eco2/results/6_final.gds
MASKS_BUILD ?= build/masks
MASKS_CPUS ?= $(or $(TOP_CPUS),8-11)
MASKS_THREADS ?= 4
MASKS_XOR = taskset -c $(MASKS_CPUS) $$PYTHON_EXE flow/scripts/mask_xor.py --threads $(MASKS_THREADS)

.PHONY: eco2-masks eco2-masks-bad
eco2-masks:
	@mkdir -p $(MASKS_BUILD)
	@rm -f $(MASKS_BUILD)/masks.txt
	@echo "eco2-masks: $(MASKS_BASE_GDS) against $(MASKS_NEW_GDS)"
	@$(MASKS_XOR) $(MASKS_BASE_GDS) $(MASKS_NEW_GDS) $(MASKS_BUILD)/masks.txt

# BAD LAYOUT
# A copy of the base GDS with one logic cell moved by one site. The target
# passes only when the check fails on it, with the cell's front-end layers
# and Metal1 among the differences.
eco2-masks-bad:
	@mkdir -p $(MASKS_BUILD)/bad
	@rm -f $(MASKS_BUILD)/bad/masks.txt
	@taskset -c $(MASKS_CPUS) $$PYTHON_EXE tests/masks/move_cell.py $(MASKS_BASE_GDS) $(MASKS_BUILD)/bad/moved_cell.gds
	@if $(MASKS_XOR) $(MASKS_BASE_GDS) $(MASKS_BUILD)/bad/moved_cell.gds $(MASKS_BUILD)/bad/masks.txt; then \
		echo "eco2-masks-bad: the moved cell was not caught"; exit 1; \
	fi; \
	for layer in Activ.drawing GatPoly.drawing Cont.drawing; do \
		if ! grep -q "^base layers: [0-9]* differ: .*\b$$layer\b" $(MASKS_BUILD)/bad/masks.txt; then \
			echo "eco2-masks-bad: the check failed, but not on $$layer"; exit 1; \
		fi; \
	done; \
	if ! grep -q "^masks: [0-9]* changed metal/via layers: .*\bMetal1\b" $(MASKS_BUILD)/bad/masks.txt; then \
		echo "eco2-masks-bad: the check failed, but did not find Metal1 changed"; exit 1; \
	fi
	@echo "eco2-masks-bad: the moved cell fails as it must"
