#!/usr/bin/env python3
"""Table of port slack before and after revision B's ECO, or at two grades.

Reads the two files that scripts/port_slack.tcl writes (one line per port
bit, then the worst path inside the block) and prints, for each port bus,
its worst setup slack before and after, the change, and the bit and far end
of the worst path after. An unreadable line, a port in one file only, or a
missing inside line fails the table.
"""
import re
import sys


def read(path):
    ports = {}
    inside = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"FAIL: {path}:{number}: cannot read '{line.rstrip()}'")
            name, direction, slack, far = fields
            try:
                value = float(slack)
            except ValueError:
                sys.exit(f"FAIL: {path}:{number}: slack '{slack}' is not a number")
            if name == "inside":
                inside = (value, far)
            else:
                ports[name] = (direction, value, far)
    if inside is None:
        sys.exit(f"FAIL: {path} has no line for the worst path inside the block")
    if not ports:
        sys.exit(f"FAIL: {path} lists no port")
    return ports, inside


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    arguments = sys.argv[1:]
    labels = ("before", "after")
    if len(arguments) == 4 and arguments[0] == "--labels":
        labels = tuple(arguments[1].split(",", 1)) if "," in arguments[1] else labels
        arguments = arguments[2:]
    if len(arguments) != 2 or len(labels) != 2:
        sys.exit("usage: port_slack.py [--labels FIRST,SECOND] BEFORE AFTER")
    before, inside_before = read(arguments[0])
    after, inside_after = read(arguments[1])
    if set(before) != set(after):
        only = sorted(set(before) ^ set(after))
        sys.exit(f"FAIL: ports in one file only: {' '.join(only)}")
    groups = {}
    for name in sorted(after):
        groups.setdefault(bus(name), []).append(name)
    rows = []
    for group, names in groups.items():
        worst_before = min(before[name][1] for name in names)
        worst_after_name = min(names, key=lambda name: after[name][1])
        direction, worst_after, far = after[worst_after_name]
        rows.append((group, direction, len(names), worst_before, worst_after,
                     worst_after - worst_before, worst_after_name, far))
    first, second = labels
    header = ("port", "dir", "bits", first, second, "change", "worst bit " + second, "far end " + second)
    print("\t".join(header))
    for row in rows:
        print("%s\t%s\t%d\t%+.3f\t%+.3f\t%+.3f\t%s\t%s" % row)
    print("inside\t-\t-\t%+.3f\t%+.3f\t%+.3f\t-\t%s" % (
        inside_before[0], inside_after[0], inside_after[0] - inside_before[0], inside_after[1]))
    print("inside %s: %s" % (first, inside_before[1]))
    worst = min(value for _, value, _ in after.values())
    print("worst port path %s: %+.3f ns; worst inside: %+.3f ns %s, %+.3f ns %s"
          % (second, worst, inside_before[0], first, inside_after[0], second))


if __name__ == "__main__":
    main()
