# ==============================================================================
# eco.mk: release 1.3 metal-only change on release 1.2's layout
# ==============================================================================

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

# ------------------------------------------------------------------------------
# Base
# ------------------------------------------------------------------------------

# The base is release 1.2's final layout, built by the frozen flow. It must
# equal the release's, byte for byte.
.PHONY: base-check eco-layout

BASE_CHECK = grep -v "^\#" $(CURDIR)/eco/base.sha256 | sha256sum --check --strict -

base-check: $(FLOW_DIR)/final.odb
	cd $(FLOW_DIR) && $(BASE_CHECK)

# ------------------------------------------------------------------------------
# Patch stages
# ------------------------------------------------------------------------------

# Like the flow's stages, each reruns only when the content of an input
# changes.
$(ECO_DIR)/hash/%: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/hash/netlist: $(FLOW_DIR)/final.odb eco/error_flag.tcl flow/load.tcl flow/config.mk
$(ECO_DIR)/hash/route:   $(ECO_DIR)/hash/netlist eco/route.sh eco/route_patch.tcl eco/splice_def.py \
                         eco/finish.tcl eco/check_patch.tcl eco/new_markers.py flow/extract.tcl

# The patch script takes the spares and writes the netlist with the changed
# nets unrouted.
$(ECO_FLOW)/eco_netlist.odb: $(ECO_DIR)/hash/netlist
	@mkdir -p $(ECO_FLOW)/logs
	INPUT=$(FLOW_DIR)/final.odb OUTPUT=$@ $(OPENROAD) eco/error_flag.tcl 2>&1 \
	    | tee $(ECO_FLOW)/logs/eco_netlist.log

# The changed nets are routed on M2 to M5 with every other wire held, spliced
# into the patched DEF and checked, in rounds (eco/route.sh). The flow's own
# extraction then gives the SPEF that the flow's timing reads.
$(ECO_FLOW)/final.odb: $(ECO_DIR)/hash/route $(ECO_FLOW)/eco_netlist.odb
	@mkdir -p $(ECO_FLOW)/reports
	bash eco/route.sh $(ECO_FLOW) $(FLOW_DIR) "$(OPENROAD)" 2>&1 | tee $(ECO_FLOW)/logs/route.log
	INPUT=$@ SPEF=$(ECO_FLOW)/final.spef $(OPENROAD) flow/extract.tcl 2>&1 \
	    | tee $(ECO_FLOW)/logs/extract.log

eco-layout: $(ECO_FLOW)/final.gds

# ------------------------------------------------------------------------------
# Timing against the base
# ------------------------------------------------------------------------------

# Setup at SS and hold at FF of every endpoint, in both modes, on the base
# and on the patched layout, each with its own extracted wires
.PHONY: slack-compare

SLACK_DIR = $(ECO_DIR)/slacks

slack-compare: $(ECO_FLOW)/final.odb $(FLOW_DIR)/final.odb
	@mkdir -p $(SLACK_DIR)
	for mode in func shift; do \
	    for corner in "slow SS" "fast FF"; do \
	        name=$${mode}_$${corner#* }; \
	        for layout in base:$(FLOW_DIR) patched:$(ECO_FLOW); do \
	            CORNERS="$$corner" MODE_SDC=constraints/$$mode.sdc SPEF=$${layout#*:}/final.spef \
	                INPUT=$${layout#*:}/final.odb ENDPOINTS=$(SLACK_DIR)/$${layout%%:*}_$$name.txt \
	                $(OPENROAD) scripts/flow_timing.tcl > $(SLACK_DIR)/$${layout%%:*}_$$name.log 2>&1 & \
	        done; \
	        wait; \
	        python3 scripts/slack_compare.py "$$name" $(SLACK_DIR)/base_$$name.txt \
	            $(SLACK_DIR)/patched_$$name.txt || exit 1; \
	    done; \
	done | tee $(ECO_FLOW)/reports/slack_compare.rpt

# Masks that the routed and kept nets touch, before and after the patch
.PHONY: eco-masks

eco-masks: $(ECO_FLOW)/final.odb
	python3 eco/masks.py $(FLOW_DIR)/final.def $(ECO_FLOW)/final.def $(ECO_FLOW)/regular_nets.txt \
	    | tee $(ECO_FLOW)/reports/masks.rpt
