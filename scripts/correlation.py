#!/usr/bin/env python3
"""Table of setup slack by stage against sign-off's extraction, in reStructuredText."""

import sys
from pathlib import Path

STAGES = ["place", "cts", "grt", "final", "signoff"]
HEADINGS = {
    "place": "placement",
    "cts": "clock tree",
    "grt": "global route",
    "final": "flow's extraction",
    "signoff": "sign-off's extraction",
}


def read_stage(path):
    figures = {}
    endpoints = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 2 and fields[0] in ("worst", "tns"):
            figures[fields[0]] = float(fields[1])
        elif len(fields) == 3 and fields[0] == "endpoint" and fields[2] == "missing":
            endpoints[fields[1]] = None
        elif len(fields) == 3 and fields[0] == "endpoint":
            endpoints[fields[1]] = float(fields[2])
        else:
            sys.exit(f"FAIL: {path}:{number}: unparsed line '{line}'")
    if "worst" not in figures or "tns" not in figures or not endpoints:
        sys.exit(f"FAIL: {path}: worst slack, TNS or endpoints missing")
    return figures, endpoints


def cell(value):
    return "missing" if value is None else f"{value:+.3f}"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: correlation.py FOLDER")
    folder = Path(sys.argv[1])
    stages = {}
    for stage in STAGES:
        path = folder / f"{stage}.txt"
        if not path.exists():
            sys.exit(f"FAIL: {path} does not exist")
        stages[stage] = read_stage(path)

    order = list(stages["signoff"][1])
    rows = [["endpoint"] + [HEADINGS[stage] for stage in STAGES]]
    rows.append(["worst slack"] + [cell(stages[stage][0]["worst"]) for stage in STAGES])
    rows.append(["total negative slack"] + [cell(stages[stage][0]["tns"]) for stage in STAGES])
    for endpoint in order:
        row = [f"``{endpoint}``"]
        for stage in STAGES:
            endpoints = stages[stage][1]
            if endpoint not in endpoints:
                sys.exit(f"FAIL: {stage} has no figure for {endpoint}")
            row.append(cell(endpoints[endpoint]))
        rows.append(row)

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in rows:
        print(f"   * - {row[0]}")
        for value in row[1:]:
            print(f"     - {value}")


if __name__ == "__main__":
    main()
