#!/usr/bin/env python3
"""Compares the wires of every clock net between two DEFs written by OpenROAD."""

import argparse
import re
import sys

KEYWORDS = {"ROUTED", "NEW", "RECT", "USE", "SOURCE", "WEIGHT"}


class Unreadable(Exception):
    pass


def nets_section(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    found = re.search(r"^NETS \d+ ;$(.*?)^END NETS$", text, re.M | re.S)
    if not found:
        raise Unreadable(f"{path}: no NETS section")
    return found[1]


def joined(segments):
    """Pieces of one track that touch or overlap become one segment."""
    tracks = {}
    for layer, x1, y1, x2, y2 in segments:
        key, span = ((layer, "x", x1), (y1, y2)) if x1 == x2 else ((layer, "y", y1), (x1, x2))
        tracks.setdefault(key, []).append(span)
    whole = set()
    for (layer, axis, at), spans in tracks.items():
        merged = []
        for low, high in sorted(spans):
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        for low, high in merged:
            whole.add((layer, at, low, at, high) if axis == "x" else (layer, low, at, high, at))
    return whole


def path_shapes(net, path, segments, shapes):
    tokens = re.findall(r"\(|\)|[^\s()]+", path)
    if not tokens:
        raise Unreadable(f"net {net}: an empty path")
    layer, tokens = tokens[0], tokens[1:]
    point, after_via, index = None, False, 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            index = end + 1
            if len(values) not in (2, 3) or after_via:
                raise Unreadable(f"net {net}: cannot read the point ( {' '.join(values)} ) in '{path.strip()[:80]}'")
            last = point
            point = tuple(last[at] if value == "*" else int(value) for at, value in enumerate(values[:2]))
            if last:
                segments.append((layer, *min(last, point), *max(last, point)))
            if len(values) == 3:
                shapes.add(("extension", layer, *point, int(values[2])))
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")" or not point:
                raise Unreadable(f"net {net}: cannot read the patch in '{path.strip()[:80]}'")
            x1, y1, x2, y2 = (int(value) for value in tokens[index + 2:index + 6])
            shapes.add(("patch", layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
            index += 7
        elif token in KEYWORDS or token.startswith("+") or not point:
            raise Unreadable(f"net {net}: cannot read '{token}' in '{path.strip()[:80]}'")
        else:
            shapes.add(("via", token, *point))
            after_via = True
            index += 1


def read_nets(path):
    """{net: (is a clock net, set of shapes)}"""
    nets = {}
    for statement in re.split(r"\s;\s*\n", nets_section(path)):
        if not statement.strip():
            continue
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            raise Unreadable(f"{path}: cannot read '{statement.strip()[:80]}'")
        name = head[1]
        clock = bool(re.search(r"\+ USE CLOCK\b", statement))
        segments, shapes = [], set()
        for path_text in re.split(r"\+ ROUTED\s|\sNEW\s", statement)[1:]:
            path_shapes(name, path_text, segments, shapes)
        shapes.update(("wire", *segment) for segment in joined(segments))
        nets[name] = (clock, shapes)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF of the start")
    parser.add_argument("after", help="DEF of the change")
    parser.add_argument("--nets", help="file of clock net names, one a line (default: nets of USE CLOCK in the start)")
    parser.add_argument("--verbose", action="store_true", help="print unchanged clock nets too")
    arguments = parser.parse_args()
    try:
        before, after = read_nets(arguments.before), read_nets(arguments.after)
        if arguments.nets:
            with open(arguments.nets) as file:
                clocks = sorted(line.strip() for line in file if line.strip())
        else:
            clocks = sorted(name for name, (clock, _) in before.items() if clock)
        if not clocks:
            raise Unreadable("there is no clock net to compare")
        unknown = [name for name in clocks if name not in before]
        if unknown:
            raise Unreadable(f"{len(unknown)} listed clock nets are not in {arguments.before}, {unknown[0]} first")
    except (Unreadable, OSError) as error:
        print(f"clock_wires: {error}", file=sys.stderr)
        return 2

    moved = 0
    for name in clocks:
        if name not in after:
            print(f"gone     {name}")
            moved += 1
            continue
        was, now = before[name][1], after[name][1]
        if was != now:
            gone, new = sorted(was - now), sorted(now - was)
            example = f"{gone[0]} gone" if gone else f"{new[0]} new"
            print(f"moved    {name}: {len(gone)} shapes gone, {len(new)} new, first {example}")
            moved += 1
        elif arguments.verbose:
            print(f"same     {name}: {len(now)} shapes")
    others = [name for name in before.keys() & after.keys() if name not in set(clocks) and before[name][1] != after[name][1]]
    print(f"Clock nets: {len(clocks)} compared, {len(clocks) - moved} unchanged, {moved} moved")
    print(f"Other nets: {len(others)} with changed wires, {len(after.keys() - before.keys())} new, "
          f"{len(before.keys() - after.keys())} gone")
    return 1 if moved else 0


if __name__ == "__main__":
    sys.exit(main())
