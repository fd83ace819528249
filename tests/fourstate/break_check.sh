#!/bin/bash
# =============================================================================
# break_check.sh: four-state run must fail on an unreset gate enable
# =============================================================================

set -uo pipefail

fail() {
  echo "BREAK CHECK FAIL: $*"
  exit 1
}

[ $# -ge 2 ] || fail "usage: break_check.sh RTL_DIR BUILD_DIR"
HERE=$(cd "$(dirname "$0")" && pwd)
RTL=$1
BUILD=$2
rm -rf "$BUILD/rtl"
mkdir -p "$BUILD" || fail "cannot create $BUILD"
cp -r "$RTL" "$BUILD/rtl" || fail "cannot copy $RTL"

# Output gain enable without the reset term
FILE=$BUILD/rtl/tcpr_final_derotator.sv
ENABLE='assign gain_enable = (output_live & start_pipe[DEPTH-1])'
sed -i "s/^\( *\)assign gain_enable = \(.*\) | ~core_rst_n;$/\1assign gain_enable = \2;/" "$FILE"
grep -qF "$ENABLE;" "$FILE" || fail "gain_enable of $FILE not found in the expected form"
diff "$RTL/tcpr_final_derotator.sv" "$FILE" && fail "gain_enable of $FILE was not changed"

bash "$HERE/run.sh" "$BUILD/rtl" "$BUILD/run" | tee "$BUILD/run.log"
status=${PIPESTATUS[0]}
echo "run.sh exit status $status"
[ "$status" -ne 0 ] || fail "run.sh passed with the gain enable unreset"
grep -q '^FOURSTATE FAIL' "$BUILD/run.log" || fail "run.sh failed without a verdict"
grep -q '^ERROR .*: out_gain is ' "$BUILD/run.log" || fail "out_gain was not reported unknown"
echo "BREAK CHECK PASS: run.sh fails with the gain enable unreset"
