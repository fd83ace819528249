#!/bin/bash
# =============================================================================
# run.sh: scan flush simulation of a Tramore-CPR netlist
# =============================================================================

set -uo pipefail

fail() {
  echo "SCAN FLUSH FAIL: $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: run.sh NETLIST.v BUILD_DIR"
[ -f "$1" ] || fail "no netlist at $1"
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
NETLIST=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
mkdir -p "$2" || fail "cannot create $2"
BUILD=$(cd "$2" && pwd)
JOBS=3
COMPILE_TIMEOUT=${COMPILE_TIMEOUT:-1200}
RUN_TIMEOUT=${RUN_TIMEOUT:-600}
cd "$ROOT"

for tool in yosys verilator g++ make timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

bash tests/scan_flush/cell_models.sh "$NETLIST" "$BUILD" ||
  fail "cell models not built (see $BUILD/cell_models.log)"

# Every SDFH and SDFL instance counts, so the bench can tell a flip-flop that
# dropped out of its chain.
flops=$(grep -cE '^ *SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+ ' "$NETLIST")
[ "$flops" -gt 0 ] || fail "no scan flip-flop in $NETLIST"

# -----------------------------------------------------------------------------
# Compile
# -----------------------------------------------------------------------------

# The simulation takes seconds and the C++ build minutes, so the model is
# built at -O0. DFG optimization is off because it adds about a quarter to
# the verilation time of a flat netlist of this size.
start=$SECONDS
rm -rf "$BUILD/obj"
timeout "$COMPILE_TIMEOUT" verilator --binary --timing -j $JOBS --build-jobs $JOBS \
  -fno-dfg -CFLAGS -O0 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module tramore_cpr_scan_flush_tb -Mdir "$BUILD/obj" -o scan_flush \
  "$BUILD/cells.v" "$BUILD/clock_gates.v" "$BUILD/physical_cells.v" \
  macros/fakeregfile_128x64.sv "$NETLIST" tests/scan_flush/tramore_cpr_scan_flush_tb.sv \
  > "$BUILD/verilator.log" 2>&1
status=$?
[ $status -ne 124 ] || fail "compile timed out after $COMPILE_TIMEOUT s"
if [ $status -ne 0 ]; then
  grep -m 20 '%Error' "$BUILD/verilator.log"
  fail "compile failed (see $BUILD/verilator.log)"
fi
compile_time=$((SECONDS - start))

# -----------------------------------------------------------------------------
# Simulate
# -----------------------------------------------------------------------------

# Every register starts random, so the fill must flush every chain first.
start=$SECONDS
timeout "$RUN_TIMEOUT" "$BUILD/obj/scan_flush" +flops=$flops \
  +verilator+rand+reset+2 +verilator+seed+1 > "$BUILD/scan_flush.log" 2>&1
status=$?
cat "$BUILD/scan_flush.log"
echo "compile ${compile_time} s, simulation $((SECONDS - start)) s"
[ $status -ne 124 ] || fail "simulation timed out after $RUN_TIMEOUT s"
[ $status -eq 0 ] || fail "simulation exited with status $status"
grep -qx "SCAN FLUSH PASS" "$BUILD/scan_flush.log" || fail "no pass line in $BUILD/scan_flush.log"
