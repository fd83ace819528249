#!/bin/sh
# =============================================================================
# run.sh: four-state reset simulation of Tramore-CPR under Icarus
# =============================================================================

set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
RTL=$(cd "${1:-$ROOT/rtl}" && pwd)
BUILD=${2:-$ROOT/build/fourstate}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KIT_SEQ=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mkdir -p "$BUILD"
BUILD=$(cd "$BUILD" && pwd)
cd "$ROOT"

# Icarus cannot elaborate every SystemVerilog construct of the RTL, so Yosys
# reads it with slang and writes plain Verilog first. The clock gate stays a
# kit cell and takes its model from the platform.
printf 'module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);\nendmodule\n' \
  > "$BUILD/icg_blackbox.v"
SOURCES="$RTL/tcpr_pkg.sv $(ls "$RTL"/*.sv | grep -v '/tcpr_pkg.sv$' | tr '\n' ' ')"
yosys -q -l "$BUILD/yosys.log" -p "read_verilog -lib $BUILD/icg_blackbox.v; \
  read_slang $SOURCES macros/fakeregfile_128x64.sv --top tramore_cpr; \
  proc; opt_clean; write_verilog -noattr $BUILD/tramore_cpr.v"

iverilog -g2012 -o "$BUILD/fourstate.vvp" -s tramore_cpr_fourstate_tb \
  "$BUILD/tramore_cpr.v" "$KIT_SEQ" tests/fourstate/tramore_cpr_fourstate_tb.sv \
  2> "$BUILD/iverilog.log" || {
    cat "$BUILD/iverilog.log"
    exit 1
  }

vvp -n "$BUILD/fourstate.vvp" > "$BUILD/fourstate.log"
cat "$BUILD/fourstate.log"
tail -n 2 "$BUILD/fourstate.log" | grep -qx "FOURSTATE PASS"
