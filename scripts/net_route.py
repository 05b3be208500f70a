#!/usr/bin/env python3
"""Routed wire of named nets in a DEF: length on each layer and the longest
segments, to see which way the router took a net. A report, not a check.

usage: net_route.py DEF NET [NET ...]
"""
import re
import sys
from collections import defaultdict


def net_texts(path, names):
    wanted = set(names)
    texts = {}
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*- (\S+)", line)
            if match and match.group(1) in wanted:
                current = match.group(1)
                lines = []
            if current:
                lines.append(line)
                if line.rstrip().endswith(";"):
                    texts[current] = "".join(lines)
                    current = None
    return texts


def segments(text, scale):
    # RECT patches carry offsets, not points
    text = re.sub(r"RECT \([^)]*\)", "", text)
    found = []
    for part in re.split(r"\+ ROUTED|NEW", text)[1:]:
        layer = part.split()[0]
        previous = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)", part):
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous and (x, y) != previous:
                found.append((layer, (previous[0] / scale, previous[1] / scale), (x / scale, y / scale)))
            previous = (x, y)
    return found


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    path, names = sys.argv[1], sys.argv[2:]
    scale = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                scale = float(match.group(1))
                break
    if scale is None:
        sys.exit(f"net_route: no UNITS line in {path}")
    texts = net_texts(path, names)
    status = 0
    for name in names:
        if name not in texts or "ROUTED" not in texts[name]:
            print(f"net_route: {name} has no routed wire in {path}")
            status = 1
            continue
        found = segments(texts[name], scale)
        lengths = defaultdict(float)
        for layer, a, b in found:
            lengths[layer] += abs(a[0] - b[0]) + abs(a[1] - b[1])
        total = sum(lengths.values())
        print(f"net {name}: {total:.0f} um, " + ", ".join(f"{layer} {length:.0f}" for layer, length in sorted(lengths.items())))
        for layer, a, b in sorted(found, key=lambda s: -(abs(s[1][0] - s[2][0]) + abs(s[1][1] - s[2][1])))[:8]:
            length = abs(a[0] - b[0]) + abs(a[1] - b[1])
            print(f"  {layer} ({a[0]:.1f}, {a[1]:.1f}) to ({b[0]:.1f}, {b[1]:.1f}) {length:.0f} um")
    sys.exit(status)


if __name__ == "__main__":
    main()
