#!/usr/bin/env python3
# =============================================================================
# splice_def.py: routed changed nets into the patched DEF
# =============================================================================

import argparse
import re
import sys


def net_statements(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[text.index(";", start) + 1:end]
    statements = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
        statements[match.group(1)] = match.group(0).strip("\n")
    return start, end, statements


def main():
    parser = argparse.ArgumentParser(description="Splices routed nets into a DEF.")
    parser.add_argument("patched", help="DEF with the changed nets unrouted")
    parser.add_argument("routed", help="DEF of the scratch route")
    parser.add_argument("nets", help="file that lists the changed nets")
    parser.add_argument("output")
    args = parser.parse_args()

    patched = open(args.patched).read()
    routed = open(args.routed).read()
    changed = [line.strip() for line in open(args.nets) if line.strip()]

    _, _, routed_nets = net_statements(routed)
    start, end, patched_nets = net_statements(patched)

    # DEF escapes bus brackets in every name but a port's.
    def def_name(name):
        if name in patched_nets:
            return name
        return name.replace("[", "\\[").replace("]", "\\]")

    missing = [name for name in changed
               if def_name(name) not in routed_nets or def_name(name) not in patched_nets]
    if missing:
        sys.exit(f"splice_def: changed nets missing from a DEF: {' '.join(missing)}")

    unrouted = [name for name in changed if "ROUTED" not in routed_nets[def_name(name)]
                and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", routed_nets[def_name(name)])) > 1]
    if unrouted:
        sys.exit(f"splice_def: changed nets left unrouted: {' '.join(unrouted)}")

    for name in changed:
        key = def_name(name)
        if patched_nets[key] not in patched:
            sys.exit(f"splice_def: net {name} not found verbatim in {args.patched}")
        patched = patched.replace(patched_nets[key], routed_nets[key], 1)

    open(args.output, "w").write(patched)
    print(f"splice_def: {len(changed)} nets spliced into {args.output}")


if __name__ == "__main__":
    main()
