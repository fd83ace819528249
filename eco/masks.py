#!/usr/bin/env python3
# =============================================================================
# masks.py: layers that the changed nets use before and after the patch
# =============================================================================

import argparse
import re
import sys


def net_statements(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    return {match.group(1): match.group(2)
            for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[start:end], re.M | re.S)}


def layers(statement):
    metals = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", statement))
    vias = {"V" + name[3] for name in re.findall(r"\bVIA\d\d\w*", statement)}
    return metals | vias


def main():
    parser = argparse.ArgumentParser(description="Lists the masks that the changed nets touch.")
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("patched", help="DEF of the patched layout")
    parser.add_argument("nets", help="file that lists the changed nets")
    args = parser.parse_args()

    base = net_statements(args.base)
    patched = net_statements(args.patched)
    changed = [line.strip() for line in open(args.nets) if line.strip()]

    touched = set()
    for name in changed:
        key = name if name in patched else name.replace("[", "\\[").replace("]", "\\]")
        if key not in patched:
            sys.exit(f"masks: changed net {name} is not in {args.patched}")
        before = layers(base.get(key, ""))
        after = layers(patched[key])
        touched |= before | after
        print(f"{name:40s} before {' '.join(sorted(before)) or '-':40s} after {' '.join(sorted(after))}")

    order = sorted(touched, key=lambda layer: (int(layer[1:]), layer[0] == "V"))
    print(f"masks changed: {' '.join(order)}")


if __name__ == "__main__":
    main()
