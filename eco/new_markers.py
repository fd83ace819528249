#!/usr/bin/env python3
# =============================================================================
# new_markers.py: routing markers of the patched layout that the base lacks
# =============================================================================

import argparse
import re
import sys

MARKER = re.compile(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = (.*?) on Layer (\S+)")


def markers(path):
    text = open(path).read()
    if "violation type" not in text and text.strip():
        sys.exit(f"new_markers: {path} is not understood")
    return [(kind, layer, box, sources.split()) for kind, sources, box, layer in MARKER.findall(text)]


def main():
    parser = argparse.ArgumentParser(description="Lists new routing markers and the held nets in them.")
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("routed", help="file that lists the nets routed by the patch")
    parser.add_argument("neighbours", help="file that receives held nets to route as well")
    args = parser.parse_args()

    base = {(kind, layer, box) for kind, layer, box, _ in markers(args.base)}
    routed = {line.strip() for line in open(args.routed) if line.strip()}
    new = [marker for marker in markers(args.patched) if marker[:3] not in base]

    neighbours = set()
    for kind, layer, box, sources in new:
        print(f"new marker: {kind} on {layer} at {box}: {' '.join(sources)}")
        for source in sources:
            if source.startswith("net:") and source[4:] not in routed:
                neighbours.add(source[4:].replace("\\", ""))
    if new and not neighbours:
        sys.exit("new_markers: new markers lie between routed nets or cells alone")
    with open(args.neighbours, "w") as file:
        file.write("".join(f"{name}\n" for name in sorted(neighbours)))
    print(f"new_markers: {len(new)} new markers, {len(neighbours)} held nets to route as well")


if __name__ == "__main__":
    main()
