#!/usr/bin/env python3
"""Time and marker count of each DRC deck of one sign-off run.

Reads the drc folder of a sign-off run (DECK.log and DECK.lyrdb for each
deck that the run started) and prints one line a deck: its KLayout run time
from the log's last 'completed in N seconds' line, and the number of markers
in its report database. A deck whose log has no such line, or whose report
database is missing or unreadable, fails the table: it did not end.
The verdict stays sign-off's; this table only gives the times.
"""
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: drc_decks.py SIGNOFF_DRC_FOLDER")
    folder = sys.argv[1]
    logs = sorted(glob.glob(os.path.join(folder, "*.log")))
    if not logs:
        sys.exit(f"FAIL: {folder} has no deck log")
    failed = []
    total = 0.0
    print("deck\tseconds\tmarkers")
    for log in logs:
        deck = os.path.basename(log)[:-len(".log")]
        seconds = None
        with open(log, errors="replace") as handle:
            for line in handle:
                match = re.search(r"completed in ([0-9.]+) seconds", line)
                if match:
                    seconds = float(match.group(1))
        report = os.path.join(folder, deck + ".lyrdb")
        markers = None
        if os.path.exists(report):
            try:
                markers = sum(1 for _ in ElementTree.parse(report).getroot().iter("item"))
            except ElementTree.ParseError as error:
                failed.append(f"{deck}: {report} cannot be read ({error})")
        else:
            failed.append(f"{deck}: no report database")
        if seconds is None:
            failed.append(f"{deck}: the log has no 'completed in' line")
        else:
            total += seconds
        print("%s\t%s\t%s" % (deck, "-" if seconds is None else "%.0f" % seconds,
                              "-" if markers is None else markers))
    print("sum of deck times\t%.0f" % total)
    for text in failed:
        print("FAIL: " + text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
