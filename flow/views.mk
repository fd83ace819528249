# ==============================================================================
# views.mk: hand-off views of the signed-off layout
# ==============================================================================

VIEWS_DIR     ?= build/views
VIEWS_REPORT  ?= $(SIGNOFF_DIR)/report.json
VIEWS_CORNERS  = SS TT FF
VIEWS_MODES    = func shift
VIEWS_BASE     = $(VIEWS_DIR)/$(DESIGN_NAME)
VIEWS_LOGS     = $(VIEWS_DIR)/logs
VIEWS_ENV      = DATABASE=$(FINAL_DIR)/final.odb VIEWS_DIR=$(VIEWS_DIR) PLATFORM_DIR=$(PLATFORM_DIR)
STA           ?= sta -threads $(THREADS) -exit -no_init

VIEWS = $(VIEWS_BASE).gds $(VIEWS_BASE).lef $(VIEWS_BASE).v $(VIEWS_BASE)_physical.v \
        $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(corner).spef \
            $(VIEWS_BASE)_$(corner)_early.lib $(VIEWS_BASE)_$(corner)_late.lib) \
        $(foreach mode,$(VIEWS_MODES),$(VIEWS_BASE)_$(mode).sdc) \
        $(VIEWS_DIR)/model.tar.gz $(VIEWS_DIR)/signoff.json

.PHONY: views views-check views-figures views-bad

views: $(VIEWS)

$(VIEWS_LOGS):
	mkdir -p $@

# ------------------------------------------------------------------------------
# Layout and netlists
# ------------------------------------------------------------------------------

$(VIEWS_BASE).gds: $(FINAL_DIR)/final.gds | $(VIEWS_LOGS)
	cp $< $@

$(VIEWS_BASE).lef: $(FINAL_DIR)/final.odb views/lef.tcl | $(VIEWS_LOGS)
	$(VIEWS_ENV) OUTPUT=$@ $(OPENROAD) views/lef.tcl 2>&1 | tee $(VIEWS_LOGS)/lef.log

# The finishing stage writes the netlist without cells that have no logic.
$(VIEWS_BASE).v: $(FINAL_DIR)/final.odb | $(VIEWS_LOGS)
	cp $(FINAL_DIR)/final.v $@

$(VIEWS_BASE)_physical.v: $(FINAL_DIR)/final.odb views/netlist.tcl | $(VIEWS_LOGS)
	$(VIEWS_ENV) OUTPUT=$@ $(OPENROAD) views/netlist.tcl 2>&1 | tee $(VIEWS_LOGS)/netlist.log

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner gets the same
# parasitics. The flow's own extraction script runs in its own session.
$(VIEWS_BASE)_SS.spef: $(FINAL_DIR)/final.odb flow/extract.tcl | $(VIEWS_LOGS)
	INPUT=$< SPEF=$@.partial $(OPENROAD) flow/extract.tcl 2>&1 | tee $(VIEWS_LOGS)/extract.log
	mv $@.partial $@

$(VIEWS_BASE)_TT.spef $(VIEWS_BASE)_FF.spef: $(VIEWS_BASE)_SS.spef
	cp $< $@

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

$(VIEWS_BASE)_%.sdc: constraints/%.sdc $(SDC_FILES) views/sdc.tcl views/load.tcl \
                     $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(corner).spef)
	$(VIEWS_ENV) MODE_SDC=$< OUTPUT=$@ $(OPENROAD) views/sdc.tcl 2>&1 | tee $(VIEWS_LOGS)/sdc_$*.log

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

# One session a corner, with only that corner's libraries loaded, writes
# both views of the corner.
$(VIEWS_BASE)_%_early.lib $(VIEWS_BASE)_%_late.lib: $(VIEWS_BASE)_func.sdc $(VIEWS_BASE)_%.spef views/liberty.tcl views/load.tcl
	$(VIEWS_ENV) CORNER=$* MODE_SDC=$< EARLY=$(VIEWS_BASE)_$*_early.lib LATE=$(VIEWS_BASE)_$*_late.lib \
	    $(OPENROAD) views/liberty.tcl 2>&1 | tee $(VIEWS_LOGS)/liberty_$*.log

# ------------------------------------------------------------------------------
# Model and verdict
# ------------------------------------------------------------------------------

# The released model is the patched copy's.
$(VIEWS_DIR)/model.tar.gz: $(ECO_SRC)/applied | $(VIEWS_LOGS)
	tar -czf $@ --exclude=__pycache__ --exclude='*.pyc' -C $(ECO_SRC) model

$(VIEWS_DIR)/signoff.json: $(VIEWS_REPORT) views/verdict.py | $(VIEWS_LOGS)
	python3 views/verdict.py $< $(FINAL_DIR)/final.odb $(FINAL_DIR)/final.gds $@

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Every check runs to its verdict, whatever the others gave.
views-check: $(VIEWS)
	status=0; \
	$(VIEWS_ENV) LEF=$(VIEWS_BASE).lef $(OPENROAD) views/check_lef.tcl 2>&1 | tee $(VIEWS_LOGS)/check_lef.log || status=1; \
	for mode in $(VIEWS_MODES); do \
	    $(VIEWS_ENV) SDC=$(VIEWS_BASE)_$$mode.sdc $(STA) views/check_sdc.tcl 2>&1 \
	        | tee $(VIEWS_LOGS)/check_sdc_$$mode.log || status=1; \
	done; \
	for corner in $(VIEWS_CORNERS); do \
	    $(VIEWS_ENV) CORNER=$$corner EARLY=$(VIEWS_BASE)_$${corner}_early.lib LATE=$(VIEWS_BASE)_$${corner}_late.lib \
	        SDC=$(VIEWS_BASE)_func.sdc $(STA) views/check_liberty.tcl 2>&1 \
	        | tee $(VIEWS_LOGS)/check_liberty_$$corner.log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "views-check: failed"; fi; \
	exit $$status

# Clock-to-output at the budgets' 3 fF and the reset arcs, for the
# integration notes
views-figures: $(VIEWS)
	python3 scripts/views_figures.py $(VIEWS_DIR) $(VIEWS_CORNERS) --inputs "apb_pwdata[8],apb_pwdata[0]" \
	    | tee $(VIEWS_LOGS)/figures.log

# Each faulty copy must fail its check with a verdict, not a crash.
VIEWS_BAD ?= $(VIEWS_DIR)_bad

views-bad: $(VIEWS)
	tclsh views/bad.tcl $(VIEWS_BASE) $(VIEWS_BAD) | tee $(VIEWS_LOGS)/bad.log
	for fault in size pin reserve pad; do \
	    ! $(VIEWS_ENV) LEF=$(VIEWS_BAD)/$$fault.lef $(OPENROAD) views/check_lef.tcl 2>&1 | tee $(VIEWS_BAD)/check_$$fault.log || exit 1; \
	    grep -q "^  FAIL" $(VIEWS_BAD)/check_$$fault.log || exit 1; \
	done
	for fault in unmatched unconstrained sourced unclocked; do \
	    ! $(VIEWS_ENV) SDC=$(VIEWS_BAD)/$$fault.sdc $(STA) views/check_sdc.tcl 2>&1 | tee $(VIEWS_BAD)/check_$$fault.log || exit 1; \
	    grep -q "^  FAIL" $(VIEWS_BAD)/check_$$fault.log || exit 1; \
	done
	grep -q "^  FAIL .*every register clocked but" $(VIEWS_BAD)/check_unclocked.log
	! $(VIEWS_ENV) CORNER=SS EARLY=$(VIEWS_BASE)_SS_early.lib LATE=$(VIEWS_BAD)/SS_late.lib \
	    SDC=$(VIEWS_BASE)_func.sdc $(STA) views/check_liberty.tcl 2>&1 | tee $(VIEWS_BAD)/check_late.log
	grep -q "^  FAIL  SS late  setup" $(VIEWS_BAD)/check_late.log
	grep -q "^  FAIL  SS late  recovery" $(VIEWS_BAD)/check_late.log
	! $(VIEWS_ENV) CORNER=SS EARLY=$(VIEWS_BAD)/SS_early.lib LATE=$(VIEWS_BASE)_SS_late.lib \
	    SDC=$(VIEWS_BASE)_func.sdc $(STA) views/check_liberty.tcl 2>&1 | tee $(VIEWS_BAD)/check_early.log
	grep -q "^  FAIL  SS early clock_to_output" $(VIEWS_BAD)/check_early.log
	@echo "views-bad: the views check failed on every faulty copy"
