#!/bin/bash
# =============================================================================
# run.sh: workload on a Tramore-CPR netlist after a scan load
# =============================================================================

set -uo pipefail

fail() {
  echo "SCAN ENTRY FAIL: $*"
  exit 1
}

(( $# >= 2 )) || fail "usage: run.sh NETLIST.v BUILD_DIR [+seed=N] [+core_reset=N] [+apb_reset=N] [+case=DIR]"
NETLIST=$(realpath -e "$1") || fail "no netlist at $1"
mkdir -p "$2" && BUILD=$(realpath "$2") || fail "cannot create $2"
shift 2
cd "$(dirname "$0")/../.." || fail "no repository above $0"

for tool in yosys verilator g++ make timeout sha256sum; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# The last +seed= given seeds both the scan pattern and the power-up state.
seed=1
for argument in "$@"; do
  case $argument in
    +seed=*) seed=${argument#+seed=} ;;
  esac
done
[[ $seed =~ ^[1-9][0-9]*$ ]] || fail "seed '$seed' is not a positive number"

# A chain is never longer than the netlist's count of scan flip-flops.
flops=$(grep -cE '^ *SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+ ' "$NETLIST")
[ "$flops" -gt 0 ] || fail "no scan flip-flop in $NETLIST"

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

# The model is kept while its sources are unchanged, so that runs with other
# reset lengths or seeds reuse it.
BENCH=tests/scan_entry/tramore_cpr_scan_entry_tb.sv
SOURCES=(macros/fakeregfile_128x64.sv "$NETLIST" "$BENCH")
key=$({ cat tests/scan_flush/cell_models.sh "${SOURCES[@]}"; verilator --version; } | sha256sum)

if [ "$(cat "$BUILD/model.key" 2>/dev/null)" != "$key" ]; then
  rm -rf "$BUILD/obj" "$BUILD/model.key"
  bash tests/scan_flush/cell_models.sh "$NETLIST" "$BUILD" ||
    fail "cell models not built (see $BUILD/cell_models.log)"

  start=$SECONDS
  if ! timeout "${COMPILE_TIMEOUT:-1200}" verilator --binary --timing -j 3 --build-jobs 3 -fno-dfg -CFLAGS -O0 \
      --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
      --top-module tramore_cpr_scan_entry_tb -Mdir "$BUILD/obj" -o scan_entry \
      "$BUILD/cells.v" "$BUILD/clock_gates.v" "$BUILD/physical_cells.v" "${SOURCES[@]}" \
      > "$BUILD/verilator.log" 2>&1; then
    grep -m 20 '%Error' "$BUILD/verilator.log"
    fail "compile failed or passed ${COMPILE_TIMEOUT:-1200} s (see $BUILD/verilator.log)"
  fi
  echo "$key" > "$BUILD/model.key"
  echo "model built in $((SECONDS - start)) s"
fi

# -----------------------------------------------------------------------------
# Simulate
# -----------------------------------------------------------------------------

# The bench ends with its verdict, and a run without one fails.
start=$SECONDS
timeout "${RUN_TIMEOUT:-600}" "$BUILD/obj/scan_entry" +shift_cycles=$flops "$@" \
  +verilator+rand+reset+2 +verilator+seed+$seed | tee "$BUILD/simulation.log"
status=${PIPESTATUS[0]}
echo "simulation $((SECONDS - start)) s"
[ $status -ne 124 ] || fail "simulation timed out after ${RUN_TIMEOUT:-600} s"
verdict=$(grep -E '^SCAN ENTRY (PASS$|FAIL: )' "$BUILD/simulation.log" | tail -n 1)
[ -n "$verdict" ] || fail "the simulation gave no verdict (exit status $status)"
[ $status -eq 0 ] || fail "the simulation exited with status $status"
echo "$verdict"
[ "$verdict" = "SCAN ENTRY PASS" ]
