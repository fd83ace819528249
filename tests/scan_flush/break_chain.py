#!/usr/bin/env python3
# =============================================================================
# break_chain.py: netlist copy with one scan chain broken
# =============================================================================

import argparse
import re
import sys

STATEMENT = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")


def read_instances(text):
    instances = {}
    for match in STATEMENT.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net for pin, net in PIN.findall(body)}
        instances[name] = (master, pins, match.span(3))
    return instances


def sinks_by_net(instances):
    sinks = {}
    for name, (master, pins, _) in instances.items():
        for pin, net in pins.items():
            if pin in ("A", "SI"):
                sinks.setdefault(net, []).append((name, pin))
    return sinks


# The next scan flip-flop after a net, through the buffers that timing
# repair puts on a chain
def next_flop(net, instances, sinks):
    pending = [net]
    found = []
    while pending:
        for name, pin in sinks.get(pending.pop(), []):
            master, pins, _ = instances[name]
            if pin == "SI" and master.startswith("SDF"):
                found.append(name)
            elif pin == "A" and master.startswith("BUF"):
                pending.append(pins["Y"])
    if len(found) > 1:
        sys.exit(f"break_chain.py: {net} reaches {len(found)} scan inputs")
    return found[0] if found else None


def trace(chain, instances, sinks):
    flops = []
    flop = next_flop(f"scan_in[{chain}]", instances, sinks)
    while flop is not None and len(flops) <= len(instances):
        flops.append(flop)
        flop = next_flop(instances[flop][1]["QN"], instances, sinks)
    if not flops:
        sys.exit(f"break_chain.py: no scan flip-flop behind scan_in[{chain}]")
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("chain", type=int)
    parser.add_argument("mode", choices=["tie", "cross"])
    arguments = parser.parse_args()

    with open(arguments.netlist) as file:
        text = file.read()
    instances = read_instances(text)
    sinks = sinks_by_net(instances)

    flops = trace(arguments.chain, instances, sinks)
    victim = flops[len(flops) // 2]

    # tie: the scan input is tied low, so nothing passes the middle
    # cross: the scan input takes the middle of the next core chain
    if arguments.mode == "tie":
        source = "1'b0"
    else:
        other = trace((arguments.chain + 1) % 15, instances, sinks)
        source = instances[other[len(other) // 2]][1]["QN"]
        if source.startswith("\\"):
            source += " "

    _, pins, (start, end) = instances[victim]
    body, count = re.subn(r"\.SI\(\s*" + re.escape(pins["SI"]) + r"\s*\)",
                          lambda _: f".SI({source})", text[start:end])
    if count != 1:
        sys.exit(f"break_chain.py: SI of {victim} not found once")
    with open(arguments.output, "w") as file:
        file.write(text[:start] + body + text[end:])
    print(f"chain {arguments.chain}: {len(flops)} flip-flops, SI of flip-flop {len(flops) // 2} "
          f"({victim}) moved from {pins['SI']} to {source}")


if __name__ == "__main__":
    main()
