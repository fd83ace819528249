#!/usr/bin/env python3
# ==============================================================================
# views_figures.py: per-corner figures of the Liberty views
# ==============================================================================

import argparse
import re
import sys

LOAD_FF = 3.0


def at_load(block):
    values = [float(v) for v in re.search(r'values\("([^"]+)"\)', block).group(1).split(",")]
    index = re.search(r'index_1\("([^"]+)"\)', block)
    if not index:
        return values[0]
    loads = [float(v) for v in index.group(1).split(",")]
    return values[0] + (values[1] - values[0]) * (LOAD_FF - loads[0]) / (loads[1] - loads[0])


def read_view(path):
    text = open(path).read()
    pins = {}
    parts = re.split(r'\bpin\("([^"]+)"\)', text)
    for name, body in zip(parts[1::2], parts[2::2]):
        body = re.split(r"\bbus\(", body)[0]
        arcs = []
        for timing in body.split("timing()")[1:]:
            kind = re.search(r"timing_type : (\w+)", timing).group(1)
            related = re.search(r'related_pin : "([^"]+)"', timing)
            tables = {}
            for table in re.finditer(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w*\)\s*\{(.*?)\}",
                                     timing, re.S):
                tables[table.group(1)] = at_load(table.group(2))
            arcs.append((kind, related.group(1) if related else "", tables))
        pins[name] = arcs
    return pins


def constraint(view, pin, kind):
    for arc_kind, _, tables in view[pin]:
        if arc_kind == kind:
            return tables["rise_constraint"]
    raise SystemExit(f"views_figures: no {kind} arc on {pin}")


def input_arcs(view, pin):
    if pin not in view:
        raise SystemExit(f"views_figures: no pin {pin} in the view")
    arcs = {}
    for kind, related, tables in view[pin]:
        if kind in ("setup_rising", "hold_rising"):
            arcs[kind] = (related, tables["rise_constraint"], tables["fall_constraint"])
    if set(arcs) != {"setup_rising", "hold_rising"}:
        raise SystemExit(f"views_figures: {pin} has no setup and hold arcs")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of the written views")
    parser.add_argument("corners", nargs="+")
    parser.add_argument("--inputs", default="", help="input pins whose setup and hold arcs are printed")
    args = parser.parse_args()

    print(f"{'Corner':6}  {'Late (ps)':16}  {'Early (ps)':16}  {'Late - early':14}  "
          f"{'rst_n rec, rem':16}  {'presetn rec, rem':16}")
    for corner in args.corners:
        late = read_view(f"{args.views}/tramore_cpr_{corner}_late.lib")
        early = read_view(f"{args.views}/tramore_cpr_{corner}_early.lib")
        late_values, early_values, margins = [], [], []
        for pin, arcs in late.items():
            for kind, related, tables in arcs:
                if kind != "rising_edge":
                    continue
                partner = [t for k, r, t in early[pin] if k == kind and r == related]
                if len(partner) != 1:
                    sys.exit(f"views_figures: {pin} has no single early clock-to-output arc")
                for edge in ("cell_rise", "cell_fall"):
                    late_values.append(tables[edge])
                    early_values.append(partner[0][edge])
                    margins.append(tables[edge] - partner[0][edge])
        if not late_values:
            sys.exit(f"views_figures: no clock-to-output arc in the {corner} views")
        print(f"{corner:6}  {min(late_values):6.1f} to {max(late_values):6.1f}  "
              f"{min(early_values):6.1f} to {max(early_values):6.1f}  "
              f"{min(margins):5.1f} to {max(margins):5.1f}  "
              f"{constraint(late, 'rst_n', 'recovery_rising'):6.1f}, {constraint(late, 'rst_n', 'removal_rising'):6.1f}  "
              f"{constraint(late, 'presetn', 'recovery_rising'):6.1f}, {constraint(late, 'presetn', 'removal_rising'):6.1f}")

    # Setup from the late view, hold from the early one, rise and fall of the data
    for pin in [name for name in args.inputs.split(",") if name]:
        for corner in args.corners:
            setup = input_arcs(read_view(f"{args.views}/tramore_cpr_{corner}_late.lib"), pin)["setup_rising"]
            hold = input_arcs(read_view(f"{args.views}/tramore_cpr_{corner}_early.lib"), pin)["hold_rising"]
            print(f"{pin:16}  {corner:3}  to {setup[0]}  setup {setup[1]:7.1f}, {setup[2]:7.1f} ps  "
                  f"hold {hold[1]:7.1f}, {hold[2]:7.1f} ps")


if __name__ == "__main__":
    main()
