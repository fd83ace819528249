#!/usr/bin/env python3
# =============================================================================
# slack_compare.py: endpoints whose slack moved between two layouts
# =============================================================================

import argparse
import math
import sys


def read(path):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"slack_compare: {path} line {number} is not understood: {line.strip()}")
            try:
                slacks[fields[0]] = (float(fields[1]), float(fields[2]))
            except ValueError:
                sys.exit(f"slack_compare: {path} line {number} has no slack: {line.strip()}")
    if not slacks:
        sys.exit(f"slack_compare: {path} lists no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Lists endpoints whose slack moved.")
    parser.add_argument("label")
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("--tolerance", type=float, default=0.05, help="ps (default 0.05)")
    args = parser.parse_args()

    base = read(args.base)
    patched = read(args.patched)

    # Unconstrained endpoints read as infinite slack in both.
    def moved(side):
        rows = []
        for pin in sorted(set(base) & set(patched)):
            old, new = base[pin][side], patched[pin][side]
            if math.isinf(old) and math.isinf(new):
                continue
            if math.isinf(old) or math.isinf(new) or abs(new - old) > args.tolerance:
                rows.append((pin, old, new))
        return rows

    added = sorted(set(patched) - set(base))
    removed = sorted(set(base) - set(patched))
    print(f"{args.label}: {len(base)} endpoints in the base, {len(patched)} in the patched layout")
    for pin in added:
        print(f"{args.label}  added    {pin:60s} setup {patched[pin][0]:10.1f}  hold {patched[pin][1]:10.1f}")
    for pin in removed:
        print(f"{args.label}  removed  {pin}")
    for side, name in ((0, "setup"), (1, "hold")):
        rows = moved(side)
        print(f"{args.label}: {len(rows)} endpoints moved in {name} by more than {args.tolerance} ps")
        for pin, old, new in sorted(rows, key=lambda row: row[2] - row[1]):
            print(f"{args.label}  {name:5s}  {pin:60s} {old:10.1f} -> {new:10.1f}  ({new - old:+.1f})")


if __name__ == "__main__":
    main()
