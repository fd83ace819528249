#!/bin/bash
# =============================================================================
# break_check.sh: scan flush must fail on a broken chain
# =============================================================================

set -uo pipefail

fail() {
  echo "BREAK CHECK FAIL: $*"
  exit 1
}

[ $# -ge 2 ] || fail "usage: break_check.sh NETLIST.v BUILD_DIR [CHAIN]"
HERE=$(cd "$(dirname "$0")" && pwd)
NETLIST=$1
BUILD=$2
CHAIN=${3:-5}
mkdir -p "$BUILD" || fail "cannot create $BUILD"

# Each break must fail run.sh on its own chain and on no other.
for mode in tie cross; do
  echo "=== $mode"
  python3 "$HERE/break_chain.py" "$NETLIST" "$BUILD/broken_$mode.v" "$CHAIN" $mode ||
    fail "no broken netlist for $mode"
  bash "$HERE/run.sh" "$BUILD/broken_$mode.v" "$BUILD/$mode" | tee "$BUILD/$mode.log"
  status=${PIPESTATUS[0]}
  echo "run.sh exit status $status"
  [ "$status" -ne 0 ] || fail "$mode: run.sh passed a broken chain"
  grep -q '^chain  clock  length  result$' "$BUILD/$mode.log" || fail "$mode: run.sh printed no chain table"
  failing=$(awk '$1 ~ /^[0-9]+$/ && $4 == "FAIL" { print $1 }' "$BUILD/$mode.log" | tr '\n' ' ')
  [ "$failing" = "$CHAIN " ] || fail "$mode: failing chains are '$failing', expected $CHAIN alone"
done
echo "BREAK CHECK PASS: run.sh fails chain $CHAIN alone, tied low and crossed"
