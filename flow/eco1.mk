# ==============================================================================
# ECO 1: DELAY CLEAR ON THE ROUTED RELEASE 1.1 TOP
# ==============================================================================
# The frozen design (rtl/, constraints/, the bench and its cases) stays as
# released. The change is the patches in eco/, applied in name order to a copy
# of rtl/, model/, tb/ and tests/ under $(ECO1_SRC). eco/design.json names the
# patched copy, and signoff/beam_engine_eco1.toml judges the ECO's layout.
ECO1_BUILD := build/beam_engine_eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_COPIED := $(sort $(shell git ls-files rtl model tb tests 2>/dev/null))

$(ECO1_BUILD)/stamps/src.hash: FORCE
	@$(HASH) $@ $(ECO1_COPIED) $(ECO1_PATCHES) flow/eco1.mk

$(ECO1_SRC)/applied.txt: $(ECO1_BUILD)/stamps/src.hash
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@tar cf - $(ECO1_COPIED) | tar xf - -C $(ECO1_SRC)
	@for patch in $(ECO1_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -s -d $(ECO1_SRC) < $$patch \
			|| { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO1_SRC) -name '*.rej' | grep . && { echo "eco1: rejected hunks"; exit 1; } || true
	@printf '%s\n' $(ECO1_PATCHES) > $@
	@echo "eco1: $(words $(ECO1_PATCHES)) patches applied in $(ECO1_SRC)"

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/applied.txt
