# ==============================================================================
# Makefile: Tramore-CPR implementation flow
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
include flow/config.mk

export FLOW_HOME PROJECT_DIR
export FLOW_SDC    = constraints/flow.sdc
export PLATFORM_RC = $(PLATFORM_DIR)/setRC.tcl

FLOW_DIR  ?= build/flow
SYNTH_DIR ?= $(FLOW_DIR)/synth
SYNTH_OUT  = $(SYNTH_DIR)/results/asap7/$(DESIGN_NICKNAME)/base/1_2_yosys.v
NETLIST   ?= $(SYNTH_OUT)
OPENROAD   = openroad -threads $(THREADS) -exit -no_init
SDC_FILES  = $(sort $(wildcard constraints/*.sdc))

# The checks, views and sign-off act on the released layout, which from
# release 1.3 is the metal-only change on release 1.2's layout.
ECO_DIR      ?= build/eco
ECO_SRC      ?= $(ECO_DIR)/src
ECO_FLOW     ?= $(ECO_DIR)/flow
FINAL_DIR    ?= $(ECO_FLOW)
SIGNOFF_NAME ?= $(DESIGN_NAME)_eco
SIGNOFF_DIR  ?= build/signoff/$(SIGNOFF_NAME)

.PHONY: all synth floorplan macros pins taps scan grid spares global_place place ci-flow check-floorplan early clean-flow FORCE

all: place

# ------------------------------------------------------------------------------
# Content hashes
# ------------------------------------------------------------------------------

# A stage reruns only when the content of one of its inputs changes. Each
# hash file is rewritten only when its value changes, so make sees a new date
# on it exactly then.
$(FLOW_DIR)/hash/%: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# DONT_USE_CELLS goes on the command line, because the platform overwrites it.
# The two synthesis steps must run in order, so -j1 holds even under make ci.
# A netlist given as NETLIST on the command line is taken as it is.
synth: $(SYNTH_OUT)

$(FLOW_DIR)/hash/synth: $(VERILOG_FILES) flow/config.mk

$(SYNTH_OUT): $(FLOW_DIR)/hash/synth
	@mkdir -p $(FLOW_DIR)/logs
	$(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(SYNTH_DIR) \
	    DONT_USE_CELLS="$(SYNTH_DONT_USE)" NUM_CORES=$(THREADS) RTL_DIR=$(RTL_DIR) \
	    do-yosys-canonicalize do-yosys 2>&1 | tee $(FLOW_DIR)/logs/1_synth.log
	grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(SYNTH_DIR)/reports/asap7/$(DESIGN_NICKNAME)/base/synth_stat.txt

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Every stage reads the database of the one before, runs its own script and
# saves a database of its own.
define stage
$(FLOW_DIR)/hash/$(1): $(2) flow/$(3).tcl flow/load.tcl flow/config.mk $(4)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/hash/$(1)
	@mkdir -p $(FLOW_DIR)/logs
	INPUT=$(2) OUTPUT=$$@ $(OPENROAD) flow/$(3).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).log
endef

$(eval $(call stage,2_floorplan,$(NETLIST),floorplan))
$(eval $(call stage,3_macros,$(FLOW_DIR)/2_floorplan.odb,macros))
$(eval $(call stage,4_pins,$(FLOW_DIR)/3_macros.odb,pins))
$(eval $(call stage,5_taps,$(FLOW_DIR)/4_pins.odb,taps))
$(eval $(call stage,6_scan,$(FLOW_DIR)/5_taps.odb,scan))
$(eval $(call stage,7_grid,$(FLOW_DIR)/6_scan.odb,grid))
$(eval $(call stage,7_spares,$(FLOW_DIR)/7_grid.odb,spares,flow/spare_plan.tcl))
$(eval $(call stage,8_global_place,$(FLOW_DIR)/7_spares.odb,global_place,$(SDC_FILES) flow/scan_chains.tcl))
$(eval $(call stage,9_place,$(FLOW_DIR)/8_global_place.odb,detail_place,$(SDC_FILES)))

floorplan:    $(FLOW_DIR)/2_floorplan.odb
macros:       $(FLOW_DIR)/3_macros.odb
pins:         $(FLOW_DIR)/4_pins.odb
taps:         $(FLOW_DIR)/5_taps.odb
scan:         $(FLOW_DIR)/6_scan.odb
grid:         $(FLOW_DIR)/7_grid.odb
spares:       $(FLOW_DIR)/7_spares.odb
global_place: $(FLOW_DIR)/8_global_place.odb
place:        $(FLOW_DIR)/9_place.odb

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------

# The flow through global placement, then the design checks for each mode
# and the floorplan check on that database. Shift mode leaves scan_en free,
# so every clock gate passes the shift clocks and each mode's endpoints are
# checked in full.
ci-flow: $(FLOW_DIR)/8_global_place.odb
	for sdc in $(FLOW_SDC) constraints/func.sdc constraints/shift.sdc; do \
	    CHECK_SDC=$$sdc CHECK_ENDPOINTS=1 INPUT=$< $(OPENROAD) flow/ci_checks.tcl 2>&1 \
	        | tee $(FLOW_DIR)/logs/ci_checks_$$(basename $$sdc .sdc).log || exit 1; \
	done
	INPUT=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/check_floorplan.log

check-floorplan: $(FLOW_DIR)/8_global_place.odb
	INPUT=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/check_floorplan.log

# Signoff's early checks on the globally placed database
early: $(FLOW_DIR)/8_global_place.odb
	signoff run signoff/tramore_cpr.toml --early $< --out build/signoff/early

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/hash $(FLOW_DIR)/logs

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The function checks and the physical flow run side by side, so the
# mutation run overlaps synthesis and global placement. The flow takes
# THREADS cores and the function checks most of the rest.
.PHONY: ci ci-function ci-physical model-test fourstate

CI_JOBS ?= 8

ci:
	$(MAKE) -j2 ci-function ci-physical
	@echo "ci: all steps passed"

# The function checks judge the released RTL, the patched copy of release
# 1.3, and the model tests run on both models.
ci-function: model-test fourstate
	signoff run signoff/$(SIGNOFF_NAME).toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) \
	    --out build/signoff/function

ci-physical: ci-flow
	$(MAKE) early

# Proofs that the sign-off draw's surviving mutants change no output
include formal/formal.mk

model-test: eco-source
	python3 -m pytest -q -p no:cacheprovider model
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider model

FOURSTATE_RTL ?= $(ECO_SRC)/rtl

fourstate: eco-source
	bash tests/fourstate/run.sh $(FOURSTATE_RTL) build/fourstate

# ==============================================================================
# Clock tree, routing and finishing
# ==============================================================================

# The stages hash their settings file and not this Makefile, so rules for
# reports and checks can change without a new route.
include flow/back_end.mk

KLAYOUT      ?= klayout
STREAM_LEFS   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(ADDITIONAL_LEFS)
STREAM_CELLS  = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(eval $(call stage,10_cts,$(FLOW_DIR)/9_place.odb,cts,$(SDC_FILES) flow/back_end.mk flow/scan_chains.tcl))
$(eval $(call stage,11_global_route,$(FLOW_DIR)/10_cts.odb,global_route,$(SDC_FILES) flow/back_end.mk))
$(eval $(call stage,12_route,$(FLOW_DIR)/11_global_route.odb,detail_route,$(SDC_FILES) flow/back_end.mk))
$(eval $(call stage,13_eco,$(FLOW_DIR)/12_route.odb,eco,$(SDC_FILES) flow/back_end.mk flow/extract.tcl flow/vt_recovery.tcl))
$(eval $(call stage,final,$(FLOW_DIR)/13_eco.odb,finish,$(SDC_FILES) flow/back_end.mk))

.PHONY: cts global_route route eco final m7-report

cts:          $(FLOW_DIR)/10_cts.odb
global_route: $(FLOW_DIR)/11_global_route.odb
route:        $(FLOW_DIR)/12_route.odb
eco:          $(FLOW_DIR)/13_eco.odb
final:        $(FLOW_DIR)/final.gds

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# klayout finds the LEFs relative to the DEF's folder, so the technology file
# is written there. The register file has no layout of its own, and its cell
# passes empty under GDS_ALLOW_EMPTY.
.PRECIOUS: %/final.lyt

%/final.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $< --output $@ --reference-dir $* \
	    --lef-files $(STREAM_LEFS)

%/final.gds: %/final.odb %/final.lyt
	$(KLAYOUT) -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$*/final.def \
	    -rd in_files="$(STREAM_CELLS)" -rd seal_file= -rd layer_map= \
	    -rd out_file=$*/final.partial.gds -rd tech_file=$*/final.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $*/logs/final_gds.log
	mv $*/final.partial.gds $@

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

include flow/views.mk

# ------------------------------------------------------------------------------
# Release 1.3 metal-only change
# ------------------------------------------------------------------------------

include eco/eco.mk

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------

.PHONY: layout-checks flow-timing power-report worst-paths picture unit-report scan-flush spare-table spare-check spare-in-use bad-inputs signoff

layout-checks: $(FINAL_DIR)/final.odb
	INPUT=$< STARTING=$(FLOW_DIR)/6_scan.odb $(OPENROAD) scripts/layout_checks.tcl 2>&1 \
	    | tee $(FINAL_DIR)/logs/layout_checks.log

# The flow's own slack of the final design, one mode and one corner a session
flow-timing: $(FINAL_DIR)/final.odb
	for mode in func shift; do \
	    for corner in "slow SS" "typical TT" "fast FF"; do \
	        CORNERS="$$corner" MODE_SDC=constraints/$$mode.sdc SPEF=$(FINAL_DIR)/final.spef INPUT=$< \
	            $(OPENROAD) scripts/flow_timing.tcl > $(FINAL_DIR)/logs/flow_timing_$${mode}_$${corner#* }.log 2>&1 || exit 1; \
	        grep "^flow timing" $(FINAL_DIR)/logs/flow_timing_$${mode}_$${corner#* }.log || exit 1; \
	    done; \
	done | tee $(FINAL_DIR)/reports/flow_timing.rpt

# Sign-off power by group, role and unit, and the leakage at SS, 100 C
power-report: $(FINAL_DIR)/final.odb
	python3 scripts/power_breakdown.py $(SIGNOFF_DIR)/report.json \
	    $(SIGNOFF_DIR)/power/instances.tsv | tee $(FINAL_DIR)/reports/power.rpt
	INPUT=$< CORNERS="slow SS" $(OPENROAD) scripts/leakage.tcl > $(FINAL_DIR)/logs/leakage.log 2>&1
	grep "^leakage at SS" $(FINAL_DIR)/logs/leakage.log | tee -a $(FINAL_DIR)/reports/power.rpt

# Worst setup path at SS and hold path at FF of sign-off, in each mode
worst-paths:
	python3 scripts/worst_paths.py $(SIGNOFF_DIR)/timing | tee $(FINAL_DIR)/reports/worst_paths.rpt

# Layout picture with the registers coloured by unit
picture: $(FINAL_DIR)/final.odb
	$(KLAYOUT) -zz -r flow/picture.py -rd source=$(FINAL_DIR)/final.def -rd image=$(FINAL_DIR)/final.png \
	    -rd marked=$(CURDIR)/doc/spare_cells_in_use.txt

unit-report: $(FINAL_DIR)/final.odb
	INPUT=$< $(OPENROAD) scripts/unit_report.tcl 2>&1 | tee $(FINAL_DIR)/logs/unit_report.log

m7-report: $(FINAL_DIR)/final.odb
	INPUT=$< $(OPENROAD) scripts/m7_report.tcl 2>&1 | tee $(FINAL_DIR)/logs/m7_report.log

scan-flush: $(FINAL_DIR)/final.odb
	bash tests/scan_flush/run.sh $(FINAL_DIR)/final.v build/scan_flush 2>&1 | tee $(FINAL_DIR)/logs/scan_flush.log

include tests/scan_entry/scan_entry.mk

# Spare-cell locations as placed, and the final layout held to them
spare-table: $(FLOW_DIR)/7_spares.odb
	INPUT=$< OUTPUT=doc/spare_cells.csv $(OPENROAD) scripts/spare_table.tcl

spare-check: $(FINAL_DIR)/final.odb
	INPUT=$< TABLE=doc/spare_cells.csv TAKEN=doc/spare_cells_in_use.txt $(OPENROAD) scripts/spare_check.tcl 2>&1 \
	    | tee $(FINAL_DIR)/logs/spare_check.log

# Spares that the metal-only change takes into use, as its patch script chose
spare-in-use: $(ECO_FLOW)/eco_netlist.odb
	{ echo "# Generated by eco/error_flag.tcl (make spare-in-use): spares in use from release 1.3"; \
	  cat $(ECO_FLOW)/spares_taken.txt; } > doc/spare_cells_in_use.txt

# Each project check must fail on a faulty copy of its input.
BAD_DIR = build/bad

bad-inputs: $(FINAL_DIR)/final.odb
	@mkdir -p $(BAD_DIR)
	INPUT=$< OUTPUT=$(BAD_DIR)/bad.odb $(OPENROAD) scripts/bad_layout.tcl 2>&1 | tee $(BAD_DIR)/bad_layout.log
	! INPUT=$(BAD_DIR)/bad.odb STARTING=$(FLOW_DIR)/6_scan.odb $(OPENROAD) scripts/layout_checks.tcl 2>&1 \
	    | tee $(BAD_DIR)/layout_checks.log
	! INPUT=$(BAD_DIR)/bad.odb $(OPENROAD) scripts/m7_report.tcl 2>&1 | tee $(BAD_DIR)/m7_report.log
	! INPUT=$(BAD_DIR)/bad.odb $(OPENROAD) scripts/unit_report.tcl 2>&1 | tee $(BAD_DIR)/unit_report.log
	! INPUT=$(BAD_DIR)/bad.odb TABLE=doc/spare_cells.csv TAKEN=doc/spare_cells_in_use.txt $(OPENROAD) scripts/spare_check.tcl 2>&1 \
	    | tee $(BAD_DIR)/spare_check.log
	grep -q "^spare_check: FAIL, [0-9]* faults" $(BAD_DIR)/spare_check.log
	grep -v "^clk" $(SIGNOFF_DIR)/power/instances.tsv > $(BAD_DIR)/instances.tsv
	! python3 scripts/power_breakdown.py $(SIGNOFF_DIR)/report.json $(BAD_DIR)/instances.tsv \
	    > $(BAD_DIR)/power_breakdown.log 2>&1
	grep -q "^FAIL clock" $(BAD_DIR)/power_breakdown.log
	bash tests/scan_flush/break_check.sh $(FINAL_DIR)/final.v $(BAD_DIR)/scan_flush 2>&1 \
	    | tee $(BAD_DIR)/scan_flush.log
	bash tests/fourstate/break_check.sh $(FOURSTATE_RTL) $(BAD_DIR)/fourstate 2>&1 \
	    | tee $(BAD_DIR)/fourstate.log
	$(MAKE) scan-entry-bad
	mkdir -p $(BAD_DIR)/base && cp $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(BAD_DIR)/base/
	ln -sf $(CURDIR)/$(FLOW_DIR)/final.odb $(BAD_DIR)/base/final.odb
	echo "// changed" >> $(BAD_DIR)/base/final.v
	! (cd $(BAD_DIR)/base && $(BASE_CHECK))
	$(MAKE) views-bad
	@echo "bad-inputs: every project check failed on its faulty input"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The base is built to GDS and held to release 1.2's, and the metal-only
# change is made on it. Then the command and every project check run to
# their verdicts, each whatever the others gave.
SIGNOFF_JOBS ?= 8

signoff:
	$(MAKE) final
	$(MAKE) base-check
	$(MAKE) eco-synth eco-layout
	status=0; \
	signoff run signoff/$(SIGNOFF_NAME).toml -j $(SIGNOFF_JOBS) --record 2>&1 | tee $(FINAL_DIR)/logs/signoff.log \
	    || status=1; \
	for check in flow-timing slack-compare power-report worst-paths picture layout-checks m7-report unit-report spare-check scan-flush scan-entry fourstate views-check bad-inputs; do \
	    $(MAKE) $$check || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status
