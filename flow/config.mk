# ==============================================================================
# config.mk: Tramore-CPR flow settings by stage
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = tramore_cpr
export DESIGN_NICKNAME = tramore_cpr
export PLATFORM        = asap7

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------

RTL_DIR ?= $(PROJECT_DIR)/rtl

export VERILOG_FILES = $(RTL_DIR)/tcpr_pkg.sv \
                       $(filter-out %/tcpr_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE      = $(PROJECT_DIR)/constraints/flow.sdc

export SYNTH_HDL_FRONTEND = slang

# ------------------------------------------------------------------------------
# Register file macro
# ------------------------------------------------------------------------------

export MACRO_MASTER    = fakeregfile_128x64
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(MACRO_MASTER).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(MACRO_MASTER).lib
export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Synthesis maps at the slow corner. LVT comes first, so flip-flops and clock
# buffers are LVT, and SLVT is left to timing repair.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) and Yosys's internal ABC pass give slow
# arithmetic at this clock, so both are turned off.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

export ABC_CLOCK_PERIOD_IN_PS = 941

# DFFHQx4 has no scan twin and must also be excluded. The platform overwrites
# DONT_USE_CELLS, so the Makefile passes the full list on make's command line.
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export CORE_UTILIZATION  = 53
export CORE_ASPECT_RATIO = 1.6
export CORE_MARGIN       = 1.08
# Core rows of the outline frozen at RTL freeze (228.528 x 142.830 um die)
export CORE_ROWS         = 521

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Least channel in front of a pin edge, and the keep-out of rows around every
# macro
export MACRO_CHANNEL   = 10.0
export MACRO_ROWS_HALO = 1.08

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

export PIN_LAYERS_HORIZONTAL = M4 M6
export PIN_LAYERS_VERTICAL   = M5
export PIN_PITCH             = 0.384

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

export TAP_DISTANCE = 25

# ------------------------------------------------------------------------------
# Power grid and M7 reserve
# ------------------------------------------------------------------------------

# The grid repeats every 150 M7 tracks from the die's west edge. The first 50
# tracks of each period are kept free for the chip's own routes, and the M9
# straps sit in the rest. Offsets are left edges within the period.
export GRID_PERIOD         = 9.6
export M7_RESERVE_TRACKS   = 50
export STRAP_WIDTH         = 0.8
export STRAP_VDD_OFFSET    = 5.3
export STRAP_VSS_OFFSET    = 6.7
export MACRO_STRAP_WIDTH   = 0.312
export MACRO_STRAP_SPACING = 0.384
export MACRO_M8_PITCH      = 4.8

# ------------------------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export PLACE_DENSITY      = 0.62
# Sign-off's extraction read hold up to 8 ps worse than the flow's own on
# the first routed design, so hold is repaired to 15 ps.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 15
# A synthesis buffer is removed before repair when its path keeps this much
# setup slack (ps) at SS on placement parasitics.
export SYNTH_BUFFER_SLACK = 150
export THREADS            = 6
