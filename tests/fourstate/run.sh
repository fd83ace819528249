#!/bin/sh
# =============================================================================
# run.sh: four-state reset simulation of Tramore-CPR under Icarus
# =============================================================================

set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
RTL=$(cd "${1:-$ROOT/rtl}" && pwd)
BUILD=${2:-$ROOT/build/fourstate}

mkdir -p "$BUILD"
BUILD=$(cd "$BUILD" && pwd)
cd "$ROOT"

# Icarus cannot elaborate every SystemVerilog construct of the RTL, so Yosys
# reads it with slang and writes plain Verilog first. The clock gate wrapper
# is left out as a black box and replaced by the four-state model here,
# because the kit cell gives its registers an edge while the enable is unknown.
printf 'module tcpr_clock_gate (input clk, input enable, input scan_en, output gclk);\nendmodule\n' \
  > "$BUILD/clock_gate_blackbox.v"
SOURCES="$RTL/tcpr_pkg.sv $(ls "$RTL"/*.sv | grep -v -e '/tcpr_pkg.sv$' -e '/tcpr_clock_gate.sv$' | tr '\n' ' ')"
yosys -q -l "$BUILD/yosys.log" -p "read_verilog -lib $BUILD/clock_gate_blackbox.v; \
  read_slang $SOURCES macros/fakeregfile_128x64.sv --top tramore_cpr; \
  proc; opt_clean; write_verilog -noattr $BUILD/tramore_cpr.v"

iverilog -g2012 -o "$BUILD/fourstate.vvp" -s tramore_cpr_fourstate_tb \
  "$BUILD/tramore_cpr.v" tests/fourstate/tcpr_clock_gate_sim.sv \
  tests/fourstate/tramore_cpr_fourstate_tb.sv \
  2> "$BUILD/iverilog.log" || {
    cat "$BUILD/iverilog.log"
    exit 1
  }

vvp -n "$BUILD/fourstate.vvp" > "$BUILD/fourstate.log"
cat "$BUILD/fourstate.log"
tail -n 2 "$BUILD/fourstate.log" | grep -qx "FOURSTATE PASS"
