#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py: sign-off power by group, kind, unit and cell role
# ==============================================================================

import argparse
import csv
import json
import re
import sys
from collections import defaultdict

KINDS = ("internal", "switching", "leakage")
GROUPS = ("clock", "sequential", "combinational", "macro")

# Group sums may differ from the sign-off figures by rounding only
TOLERANCE_MW = 0.05


def group_of(name, cell):
    if cell.startswith("fakeregfile"):
        return "macro"
    if cell.startswith("ICG") or name.startswith("clk") or "delaybuf" in name:
        return "clock"
    if re.match(r"(SDF|DFF|DLL|DHL)", cell):
        return "sequential"
    return "combinational"


def role_of(name, cell, group):
    if group != "combinational":
        return group
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("input", "output", "scan_in_buffer")):
        return "port buffers"
    if re.match(r"(rebuffer|split|wire|max_|load_slew)", name):
        return "repair buffers"
    if cell.startswith(("BUF", "HB")):
        return "other buffers"
    if cell.startswith(("INV", "CKINV")):
        return "inverters"
    return "logic"


def unit_of(name):
    match = re.match(r"(u_[^./\\]+)[./\\]", name)
    return match.group(1) if match else "flow cells"


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return match.group(1) if match else "-"


def table(title, header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [title, "", rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(r, widths)) for r in rows]
    lines += [rule, ""]
    return "\n".join(lines)


def mw(value):
    return f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="sign-off report.json")
    parser.add_argument("instances", help="sign-off power/instances.tsv")
    parser.add_argument("--units", type=int, default=8)
    args = parser.parse_args()

    figures = json.load(open(args.report))["figures"]
    groups = defaultdict(lambda: defaultdict(float))
    roles = defaultdict(lambda: [0, 0.0])
    units = defaultdict(float)
    vts = defaultdict(lambda: [0, 0.0])
    with open(args.instances) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit("power_breakdown: no instances in " + args.instances)
    for row in rows:
        name, cell = row["instance"], row["cell"]
        if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        values = {kind: float(row[kind + "_w"]) * 1e3 for kind in KINDS}
        group = group_of(name, cell)
        for kind in KINDS:
            groups[group][kind] += values[kind]
        total = sum(values.values())
        role = role_of(name, cell, group)
        roles[role][0] += 1
        roles[role][1] += total
        if group == "sequential":
            units[unit_of(name)] += total
        if group != "macro":
            vts[vt_of(cell)][0] += 1
            vts[vt_of(cell)][1] += total

    # The register files' fixed estimate is added to their Liberty power
    macro_extra = figures["macro_power_mw"] - sum(groups["macro"].values())
    failures = []
    for group in GROUPS:
        measured = sum(groups[group].values()) + (macro_extra if group == "macro" else 0.0)
        reported = figures[f"{group}_power_mw"]
        if abs(measured - reported) > TOLERANCE_MW:
            failures.append(f"{group}: {measured:.3f} mW from the instances, {reported:.3f} mW reported")

    block = figures["power_mw"] - figures["macro_power_mw"]
    rows = []
    for group in GROUPS[:3]:
        values = groups[group]
        rows.append([group] + [mw(values[k]) for k in KINDS] + [mw(sum(values.values()))])
    rows.append(["block"] + [mw(sum(groups[g][k] for g in GROUPS[:3])) for k in KINDS] + [mw(block)])
    print(table("Block power at TT with the workload's activity (mW)",
                ["Group", "Internal", "Switching", "Leakage", "Total"], rows))
    print(f"Register files: {figures['macro_power_mw']:.2f} mW, of which {macro_extra:.2f} mW is the fixed estimate.")
    print(f"Total: {figures['power_mw']:.2f} mW, block less register files: {block:.2f} mW.\n")

    rows = [[role, count, mw(power)] for role, (count, power) in
            sorted(roles.items(), key=lambda item: -item[1][1]) if role != "macro"]
    print(table("Block power by cell role (mW)", ["Role", "Cells", "Power"], rows))

    rows = [[unit, mw(power)] for unit, power in sorted(units.items(), key=lambda item: -item[1])[:args.units]]
    # Flat synthesis keeps the unit in register names only
    print(table("Largest units by their registers' power (mW)", ["Unit", "Power"], rows))

    rows = [[vt, count, mw(power)] for vt, (count, power) in sorted(vts.items())]
    print(table("Block power by threshold voltage (mW)", ["Vt", "Cells", "Power"], rows))

    if failures:
        for failure in failures:
            print("FAIL " + failure)
        sys.exit(1)


if __name__ == "__main__":
    main()
