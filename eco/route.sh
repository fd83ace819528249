#!/usr/bin/env bash
# ==============================================================================
# route.sh: changed nets routed in rounds until no new routing marker
# ==============================================================================

# route.sh ECO_FLOW BASE_FLOW "OPENROAD COMMAND"
#
# The router's own count includes the base's markers near a kept net, so
# each round is judged by the check with every wire regular, against the
# base in the same box. A held net in a new marker stays regular, with its wires, in
# the next round, so that the router sees it.

set -euo pipefail

eco=$1
base=$2
openroad=$3
rounds=6

cp "$eco/changed_nets.txt" "$eco/route_nets.txt"
: > "$eco/keep_nets.txt"
for round in $(seq 1 $rounds); do
    echo "route.sh: round $round, $(wc -l < "$eco/route_nets.txt") nets to route, $(wc -l < "$eco/keep_nets.txt") kept regular"
    INPUT=$eco/eco_netlist.def OUTPUT=$eco/routed_patch.def NETS=$eco/route_nets.txt KEEP=$eco/keep_nets.txt \
        $openroad eco/route_patch.tcl > "$eco/logs/route_patch_$round.log" 2>&1
    grep "Number of violations" "$eco/logs/route_patch_$round.log" | tail -1
    python3 eco/splice_def.py "$eco/eco_netlist.def" "$eco/routed_patch.def" "$eco/regular_nets.txt" \
        "$eco/patched.def"
    INPUT=$eco/patched.def OUTPUT=$eco/final.odb $openroad eco/finish.tcl > "$eco/logs/finish_$round.log" 2>&1

    DB=$eco/final.odb NETS=$eco/route_nets.txt BOX=$eco/check_box.txt REPORT=$eco/reports/patch_markers.rpt \
        $openroad eco/check_patch.tcl > "$eco/logs/check_patch_$round.log" 2>&1
    DB=$base/final.odb BOX=$eco/check_box.txt REPORT=$eco/reports/base_markers.rpt \
        $openroad eco/check_patch.tcl > "$eco/logs/check_base_$round.log" 2>&1
    python3 eco/new_markers.py "$eco/reports/base_markers.rpt" "$eco/reports/patch_markers.rpt" \
        "$eco/regular_nets.txt" "$eco/neighbours.txt" | tee "$eco/reports/new_markers_$round.rpt"
    if [ ! -s "$eco/neighbours.txt" ]; then
        echo "route.sh: no new routing marker after round $round"
        exit 0
    fi
    cat "$eco/neighbours.txt" >> "$eco/keep_nets.txt"
done
echo "route.sh: new routing markers remain after $rounds rounds"
exit 1
