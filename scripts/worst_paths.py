#!/usr/bin/env python3
# ==============================================================================
# worst_paths.py: worst setup and hold paths from sign-off
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

CHECKS = [
    ("func", "SS", "setup"),
    ("shift", "SS", "setup"),
    ("func", "FF", "hold"),
    ("shift", "FF", "hold"),
]
PATH_TYPE = {"setup": "max", "hold": "min"}
LARGEST = 3

NUMBER = re.compile(r"^-?\d+(?:\.\d+)?$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((?:rise|fall) edge\)$")
CLOCK_LINES = {"clock source latency", "clock network delay (ideal)", "clock network delay (propagated)"}
CAPTURE_ENDS = {
    "clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
    "library recovery time", "library removal time", "output external delay", "max_delay", "min_delay",
}
EXTERNAL = re.compile(r"^[\^v] input external delay$")
PIN = re.compile(r"^[\^v] (\S+)(?: \((\S+)\))?$")


class ReportError(Exception):
    pass


# ------------------------------------------------------------------------------
# Report reading
# ------------------------------------------------------------------------------

def table_row(text):
    # Rows carry 5 numbers (output pin), 3 (input pin), 2 (adjustment) or
    # 1 (total) ahead of the description.
    tokens = text.split()
    count = 0
    while count < len(tokens) and NUMBER.match(tokens[count]):
        count += 1
    if count not in (1, 2, 3, 5):
        return None
    values = [float(token) for token in tokens[:count]]
    description = " ".join(tokens[count:])
    row = {"time": values[-1], "description": description, "kind": count}
    if count >= 2:
        row["delay"] = values[-2]
    if count == 1 and description not in ("data arrival time", "data required time") \
            and not re.match(r"^slack \((MET|VIOLATED)\)$", description):
        return None
    if count == 2 and not (CLOCK_EDGE.match(description) or description in CLOCK_LINES
                           or description in CAPTURE_ENDS or EXTERNAL.match(description)):
        return None
    if count in (3, 5) and not PIN.match(description):
        return None
    return row


def read_paths(report):
    paths = []
    path = None
    lines = report.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        where = f"{report}:{number}"
        if line.startswith("Startpoint: "):
            path = {"start": line.split(None, 1)[1], "rows": [], "line": number}
            paths.append(path)
            continue
        if path is None:
            if stripped and not re.match(r"^\[(WARNING|INFO) [A-Z]+-\d+\]", stripped):
                raise ReportError(f"{where}: unparsed line outside a path: {stripped}")
            continue
        if line.startswith("Endpoint: "):
            path["end"] = line.split(None, 1)[1]
        elif line.startswith("Path Group: "):
            path["group"] = line.split(": ", 1)[1]
        elif line.startswith("Path Type: "):
            path["type"] = line.split(": ", 1)[1]
        elif stripped.startswith("(") and not path["rows"]:
            key = "end" if "end" in path else "start"
            path[key] += " " + stripped
        elif not stripped or set(stripped) == {"-"} or stripped.startswith("Fanout "):
            continue
        else:
            row = table_row(line)
            if row is None:
                raise ReportError(f"{where}: unparsed line: {stripped}")
            if row["description"].startswith("slack"):
                path["slack"] = row["time"]
                path = None
            else:
                path["rows"].append(row)
    if not paths:
        raise ReportError(f"{report}: no path found")
    for path in paths:
        if any(key not in path for key in ("end", "group", "type", "slack")):
            raise ReportError(f"{report}:{path['line']}: path without endpoint, group, type or slack")
    return paths


# ------------------------------------------------------------------------------
# Path figures
# ------------------------------------------------------------------------------

def clock_of(text):
    match = re.search(r"clocked by (\S+?)\)", text)
    return match.group(1) if match else "no clock"


def figures(path, where):
    rows = path["rows"]
    arrivals = [index for index, row in enumerate(rows) if row["description"] == "data arrival time"]
    requireds = [index for index, row in enumerate(rows) if row["description"] == "data required time"]
    if not arrivals or not requireds:
        raise ReportError(f"{where}: path without arrival or required time")
    launch_rows = rows[:arrivals[0]]
    capture_rows = rows[arrivals[0] + 1:requireds[0]]
    start_name = path["start"].split()[0]

    # Data start: the external delay for a port, or the pin after the
    # startpoint's clock pin
    external = [index for index, row in enumerate(launch_rows) if EXTERNAL.match(row["description"])]
    own_pins = [index for index, row in enumerate(launch_rows)
                if PIN.match(row["description"])
                and PIN.match(row["description"]).group(1).startswith(start_name + "/")]
    if external:
        data_start = external[0]
    elif own_pins:
        data_start = own_pins[0] + 1
    else:
        raise ReportError(f"{where}: no launch point for {start_name}")
    launch = launch_rows[data_start - 1]["time"] if data_start else 0.0
    launch_edges = [row["time"] for row in launch_rows[:data_start] if CLOCK_EDGE.match(row["description"])]

    ends = [index for index, row in enumerate(capture_rows) if row["description"] in CAPTURE_ENDS]
    if not ends:
        raise ReportError(f"{where}: no capture adjustment")
    capture_edges = [row["time"] for row in capture_rows[:ends[0]] if CLOCK_EDGE.match(row["description"])]
    capture = capture_rows[ends[0] - 1]["time"] if ends[0] and capture_edges else None

    stages = []
    for row in launch_rows[data_start:]:
        match = PIN.match(row["description"])
        if row["kind"] == 5:
            stages.append((row["delay"], f"{match.group(1)} ({match.group(2)})"))
        elif row["kind"] == 3:
            stages.append((row["delay"], f"wire to {match.group(1)}"))
        else:
            stages.append((row["delay"], row["description"]))

    return {
        "launch": launch,
        "launch_edge": launch_edges[0] if launch_edges else None,
        "capture": capture,
        "capture_edge": capture_edges[0] if capture_edges else None,
        "arrival": rows[arrivals[0]]["time"],
        "required": rows[requireds[0]]["time"],
        "cells": sum(1 for row in launch_rows[data_start:] if row["kind"] == 5),
        "stages": sorted(stages, key=lambda stage: -stage[0])[:LARGEST],
    }


def ps(value):
    return f"{value * 1000.0:.1f} ps"


def clock_text(arrival, edge):
    if arrival is None:
        return "none"
    if edge is None:
        return ps(arrival)
    return f"{ps(arrival)}, {ps(arrival - edge)} after the edge at {ps(edge)}"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", nargs="?", type=Path, default=Path("build/signoff/tramore_cpr/timing"))
    arguments = parser.parse_args()

    failures = []
    for mode, corner, check in CHECKS:
        report = arguments.timing / mode / corner / f"{check}.rpt"
        try:
            if not report.is_file():
                raise ReportError(f"{report}: missing")
            paths = read_paths(report)
            wrong = [path for path in paths if path["type"] != PATH_TYPE[check]]
            if wrong:
                raise ReportError(f"{report}:{wrong[0]['line']}: path type {wrong[0]['type']} in a {check} report")
            worst = min(paths, key=lambda path: path["slack"])
            ties = [path for path in paths if path["slack"] == worst["slack"] and path is not worst]
            values = figures(worst, f"{report}:{worst['line']}")
        except ReportError as error:
            failures.append(str(error))
            continue

        print(f"{mode} {check} at {corner}: {report}, line {worst['line']}, group {worst['group']}")
        print(f"  startpoint      {worst['start'].split()[0]} ({clock_of(worst['start'])})")
        print(f"  endpoint        {worst['end'].split()[0]} ({clock_of(worst['end'])})")
        print(f"  launch clock    {clock_text(values['launch'], values['launch_edge'])}")
        print(f"  capture clock   {clock_text(values['capture'], values['capture_edge'])}")
        print(f"  data delay      {ps(values['arrival'] - values['launch'])} over {values['cells']} cell stages,"
              f" arrival {ps(values['arrival'])}")
        print(f"  required        {ps(values['required'])}")
        print(f"  slack           {worst['slack'] * 1000.0:+.1f} ps")
        for index, (delay, name) in enumerate(values["stages"]):
            label = "largest stages" if index == 0 else ""
            print(f"  {label:<15} {ps(delay):>9}  {name}")
        for path in ties:
            print(f"  same slack      line {path['line']}, {path['start'].split()[0]} to {path['end'].split()[0]}")
        print()

    for failure in failures:
        print(f"worst_paths: FAIL, {failure}")
    if failures:
        return 1
    print(f"worst_paths: {len(CHECKS)} reports read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
