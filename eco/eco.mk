# ==============================================================================
# eco.mk: release 1.3 metal-only change on release 1.2's layout
# ==============================================================================

ECO_DIR      = build/eco
ECO_SRC      = $(ECO_DIR)/src
ECO_FLOW     = $(ECO_DIR)/flow
ECO_PATCHES  = eco/rtl.patch eco/test.patch
ECO_COPIED   = rtl model tb tests macros
ECO_SYNTH    = $(ECO_FLOW)/synth/results/asap7/$(DESIGN_NICKNAME)/base/1_2_yosys.v

.PHONY: eco-source eco-synth

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The frozen sources stay as they are, so that the base layout builds from
# them. The change is applied to a copy, and the copy's cases are generated
# again from its own model.
eco-source: $(ECO_SRC)/applied

$(ECO_DIR)/hash/source: $(ECO_PATCHES) $(shell git ls-files $(ECO_COPIED) 2>/dev/null)
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/hash/source: FORCE

$(ECO_SRC)/applied: $(ECO_DIR)/hash/source
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && python3 tests/cases/generate.py
	touch $@

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The patched layout must equal this netlist, so it is made by the same
# synthesis as the base.
eco-synth: $(ECO_SRC)/applied
	$(MAKE) synth FLOW_DIR=$(ECO_FLOW) RTL_DIR=$(abspath $(ECO_SRC)/rtl)
