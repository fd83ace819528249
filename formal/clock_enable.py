#!/usr/bin/env python3
# ==============================================================================
# clock_enable.py: clock gates of a miter netlist as register enables
# ==============================================================================

import json
import re
import sys

GATE_CELL = "ICGx1_ASAP7_75t_R"
FLOPS     = {"$dff"}


def fail(message):
    sys.exit(f"clock_enable.py: {message}")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Reads a flattened Yosys JSON netlist in which every register is a plain
# $dff (after dffunmap) and each gate cell is a black box. A register on the
# gate's output becomes a $dffe on the gate's clock, enabled by ENA | SE. The
# cell latches ENA | SE while CLK is low and passes CLK while it is latched
# high, so the register takes D at exactly the rising clock edges where
# ENA | SE is high just before the edge, which is what the $dffe does.
source, target = sys.argv[1:3]
with open(source) as handle:
    netlist = json.load(handle)

# The top module is named on the command line or else marked by hierarchy
if len(sys.argv) > 3:
    top_name = sys.argv[3]
else:
    tops = [name for name, module in netlist["modules"].items() if "top" in module["attributes"]]
    if len(tops) != 1:
        fail(f"{len(tops)} modules are marked as top, one is expected")
    top_name = tops[0]

top = netlist["modules"][top_name]
cells = top["cells"]
next_bit = 1 + max(bit for net in top["netnames"].values()
                   for bit in net["bits"] if isinstance(bit, int))

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

gates = {}
for name, cell in list(cells.items()):
    if cell["type"] != GATE_CELL:
        continue
    pins = cell["connections"]
    gated_clock = pins["GCLK"][0]
    if gated_clock in gates:
        fail(f"{name} drives a clock that another gate drives")

    enable = next_bit
    next_bit += 1
    cells[f"{name}.enable_or"] = {
        "hide_name": 0,
        "type": "$or",
        "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
        "attributes": {},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": pins["ENA"], "B": pins["SE"], "Y": [enable]},
    }
    top["netnames"][f"{name}.enable"] = {"hide_name": 0, "bits": [enable], "attributes": {}}
    gates[gated_clock] = (name, pins["CLK"][0], enable)
    del cells[name]

gate_clocks = {clock for _, clock, _ in gates.values()}
if gate_clocks & set(gates):
    fail("a gate is clocked by another gate")

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

moved = {gated_clock: 0 for gated_clock in gates}
clocks = set()
for name, cell in cells.items():
    pins = cell["connections"]
    if re.match(r"\$_?(\w*dff\w*|ff|\w*latch\w*|sr)$", cell["type"]) and cell["type"] not in FLOPS:
        fail(f"{name} is a {cell['type']}, and only $dff is expected")
    if cell["type"] in FLOPS:
        clock = pins["CLK"][0]
        if clock in gates:
            _, free_clock, enable = gates[clock]
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = 1
            cell["port_directions"]["EN"] = "input"
            pins["CLK"] = [free_clock]
            pins["EN"] = [enable]
            moved[clock] += 1
            clock = free_clock
        clocks.add(clock)
        continue
    for port, bits in pins.items():
        if cell["port_directions"].get(port) == "input" and set(bits) & set(gates):
            fail(f"{name}.{port} uses a gated clock other than as a register clock")

for gated_clock, count in moved.items():
    if count == 0:
        fail(f"{gates[gated_clock][0]} clocks no register")
if len(clocks) > 1:
    fail(f"{len(clocks)} clocks remain, one is expected")

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

netlist["modules"] = {top_name: top}
with open(target, "w") as handle:
    json.dump(netlist, handle, indent=1)
print(f"clock_enable.py: {len(gates)} gates, {sum(moved.values())} registers given an enable")
