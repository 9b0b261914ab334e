# ==============================================================================
# ECO 2: HEAD OVERRIDE, METAL ONLY, ON THE ROUTED RELEASE 1.3 TOP
# ==============================================================================
# rtl/, constraints/, the bench and its cases stay as released, so that make
# rebuilds the release 1.3 databases. The change is the patches in eco/,
# applied in name order to a copy of rtl/, model/, tb/ and tests/ under
# $(ECO2_SRC). eco/design.json names the patched copy, and
# signoff/beam_engine_eco2.toml judges the ECO's layout.
ECO2_BUILD := build/beam_engine_eco2
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCHES := $(sort $(wildcard eco/*.patch))
ECO2_DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO2_COPIED := $(sort $(shell git ls-files rtl model tb tests 2>/dev/null))

$(ECO2_BUILD)/stamps/src.hash: FORCE
	@$(HASH) $@ $(ECO2_COPIED) $(ECO2_PATCHES) flow/eco2.mk

$(ECO2_SRC)/applied.txt: $(ECO2_BUILD)/stamps/src.hash
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	@tar cf - $(ECO2_COPIED) | tar xf - -C $(ECO2_SRC)
	@for patch in $(ECO2_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -s -d $(ECO2_SRC) < $$patch \
			|| { echo "eco2: $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO2_SRC) -name '*.rej' | grep . && { echo "eco2: rejected hunks"; exit 1; } || true
	@printf '%s\n' $(ECO2_PATCHES) > $@
	@echo "eco2: $(words $(ECO2_PATCHES)) patches applied in $(ECO2_SRC)"

.PHONY: eco2-src
eco2-src: $(ECO2_SRC)/applied.txt
