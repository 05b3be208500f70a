#!/usr/bin/env python3
"""Worst distinct paths with the clock arrivals of their registers.

Reads the table of scripts/worst_paths.tcl (rank, slack, cells, logic, start,
end) and sign-off's facts of the same corner (timing/func/CORNER/sta.tsv,
whose 'sink' lines give each register clock pin's arrival), and prints each
path with its launch and capture arrivals and the part of its slack that the
difference costs. A path whose capture is a clock gate has no sink line; its
arrivals are shown as '-'. An unreadable line fails the table.
"""
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: grade_diagnosis.py WORST_PATHS_LOG STA_TSV")
    arrivals = {}
    with open(sys.argv[2]) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                if len(fields) != 4:
                    sys.exit(f"FAIL: cannot read sink line '{line.rstrip()}'")
                arrivals[fields[2]] = float(fields[3])
    if not arrivals:
        sys.exit(f"FAIL: {sys.argv[2]} has no clock sink")

    rows = []
    table = False
    with open(sys.argv[1]) as handle:
        for line in handle:
            if line.startswith("rank\tslack_ns"):
                table = True
                continue
            if not table or not line[:1].isdigit():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"FAIL: cannot read path line '{line.rstrip()}'")
            rank, slack, cells, logic, start, end = fields
            launch = arrivals.get(start.rsplit("/", 1)[0] + "/CLK")
            capture = arrivals.get(end.rsplit("/", 1)[0] + "/CLK")
            rows.append((int(rank), float(slack), int(cells), int(logic), launch, capture, start, end))
    if not rows:
        sys.exit(f"FAIL: {sys.argv[1]} has no path table")

    def number(value):
        return "-" if value is None else "%.3f" % value

    print("rank\tslack_ns\tcells\tlogic\tlaunch_ns\tcapture_ns\tskew_cost_ns\tstart\tend")
    for rank, slack, cells, logic, launch, capture, start, end in rows:
        cost = None if launch is None or capture is None else launch - capture
        print(f"{rank}\t{slack:+.3f}\t{cells}\t{logic}\t{number(launch)}\t{number(capture)}\t{number(cost)}\t{start}\t{end}")


if __name__ == "__main__":
    main()
