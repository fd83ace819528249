# ==============================================================================
# back_end.mk: clock tree, routing and finishing stages
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Clock wires are estimated and routed on M5 and its neighbours, below the
# M7 budget. The register files get one buffer each on the register tree.
export CTS_MIN_LAYER        = M4
export CTS_MAX_LAYER        = M6
export CTS_WIRE_LAYER       = M5
export CTS_ROOT_BUFFER      = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS          = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_MACRO_BUFFER     = BUFx8_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 20
export CTS_CLUSTER_DIAMETER = 30

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The M7 reserve is an obstruction from the grid stage on, so M7 gets no
# adjustment of its own beyond the grid's. Detailed routing stops before the
# stubborn-tile passes, whose memory grew past 46 GB on the first route with
# 71 faults left; what remains is repaired by ECO.
export ROUTE_ADJUSTMENT_LOW    = 0.45
export ROUTE_ADJUSTMENT_MID    = 0.25
export ROUTE_ADJUSTMENT_HIGH   = 0.10
export ROUTE_WNS_LIMIT         = -20
export DETAIL_ROUTE_ITERATIONS = 12

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

# The filler takes each gap with fill of its neighbours' threshold voltage.
export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

KLAYOUT      ?= klayout
STREAM_LYT    = $(FLOW_DIR)/final.lyt
STREAM_LEFS   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(ADDITIONAL_LEFS)
STREAM_CELLS  = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(eval $(call stage,10_cts,$(FLOW_DIR)/9_place.odb,cts,$(SDC_FILES) flow/back_end.mk))
$(eval $(call stage,11_global_route,$(FLOW_DIR)/10_cts.odb,global_route,$(SDC_FILES) flow/back_end.mk))
$(eval $(call stage,12_route,$(FLOW_DIR)/11_global_route.odb,detail_route,$(SDC_FILES) flow/back_end.mk))
$(eval $(call stage,final,$(FLOW_DIR)/12_route.odb,finish,$(SDC_FILES) flow/back_end.mk))

.PHONY: cts global_route route final m7-report

cts:          $(FLOW_DIR)/10_cts.odb
global_route: $(FLOW_DIR)/11_global_route.odb
route:        $(FLOW_DIR)/12_route.odb
final:        $(FLOW_DIR)/final.gds

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# klayout finds the LEFs relative to the DEF's folder, so the technology file
# is written there. The register file has no layout of its own, and its cell
# passes empty under GDS_ALLOW_EMPTY.
$(STREAM_LYT): $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $< --output $@ --reference-dir $(FLOW_DIR) \
	    --lef-files $(STREAM_LEFS)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(STREAM_LYT)
	$(KLAYOUT) -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(FLOW_DIR)/final.def \
	    -rd in_files="$(STREAM_CELLS)" -rd seal_file= -rd layer_map= \
	    -rd out_file=$@.partial -rd tech_file=$(STREAM_LYT) \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_DIR)/logs/final_gds.log
	mv $@.partial $@

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------

.PHONY: layout-checks scan-flush bad-inputs signoff

layout-checks: $(FLOW_DIR)/final.odb
	INPUT=$< STARTING=$(FLOW_DIR)/6_scan.odb $(OPENROAD) scripts/layout_checks.tcl 2>&1 \
	    | tee $(FLOW_DIR)/logs/layout_checks.log

m7-report: $(FLOW_DIR)/final.odb
	INPUT=$< $(OPENROAD) scripts/m7_report.tcl 2>&1 | tee $(FLOW_DIR)/logs/m7_report.log

scan-flush: $(FLOW_DIR)/final.odb
	bash tests/scan_flush/run.sh $(FLOW_DIR)/final.v build/scan_flush 2>&1 | tee $(FLOW_DIR)/logs/scan_flush.log

# Each project check must fail on a faulty copy of its input.
BAD_DIR = build/bad

bad-inputs: $(FLOW_DIR)/final.odb
	@mkdir -p $(BAD_DIR)
	INPUT=$< OUTPUT=$(BAD_DIR)/bad.odb $(OPENROAD) scripts/bad_layout.tcl 2>&1 | tee $(BAD_DIR)/bad_layout.log
	! INPUT=$(BAD_DIR)/bad.odb STARTING=$(FLOW_DIR)/6_scan.odb $(OPENROAD) scripts/layout_checks.tcl 2>&1 \
	    | tee $(BAD_DIR)/layout_checks.log
	! INPUT=$(BAD_DIR)/bad.odb $(OPENROAD) scripts/m7_report.tcl 2>&1 | tee $(BAD_DIR)/m7_report.log
	bash tests/scan_flush/break_check.sh $(FLOW_DIR)/final.v $(BAD_DIR)/scan_flush 2>&1 \
	    | tee $(BAD_DIR)/scan_flush.log
	@echo "bad-inputs: every project check failed on its faulty input"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The flow is built to GDS first. Then the command and every project check
# run to their verdicts, each whatever the others gave.
SIGNOFF_JOBS ?= 8

signoff:
	$(MAKE) final
	status=0; \
	signoff run signoff/tramore_cpr.toml -j $(SIGNOFF_JOBS) --record 2>&1 | tee $(FLOW_DIR)/logs/signoff.log \
	    || status=1; \
	for check in layout-checks m7-report scan-flush fourstate bad-inputs; do \
	    $(MAKE) $$check || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status
