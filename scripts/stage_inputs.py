#!/usr/bin/env python3
"""Removes a variant's flow results from the first stage whose inputs changed.

    stage_inputs.py RESULTS CONFIG < VARIABLES
    stage_inputs.py --variables                   names of the variables read

VARIABLES is the output of the flow's print-NAME targets ('NAME: value') for
the hook and input variables below. Each stage's digest covers the content of
the variant's settings files, of every file that its variables and the stages
before it name, and of every Tcl file that those source from our flow folder.
The digests are kept in RESULTS/.inputs. The flow redoes a stage when its
input databases are newer, not when a script changes, so results from the
first stage whose digest differs (or that has results but no digest) on are
deleted, and the flow rebuilds them.
"""
import hashlib
import os
import re
import sys

STAGES = [
    ("synth", ["1_", "mem.json", "clock_period.txt"], ["VERILOG_FILES", "SDC_FILE", "VERILOG_DEFINES"]),
    ("floorplan", ["2_"], ["LAYER_PARASITICS_FILE", "PRE_FLOORPLAN_TCL", "MAKE_TRACKS", "IO_CONSTRAINTS",
                           "ACM_PIN_ORDER", "MACRO_PLACEMENT_TCL", "PDN_TCL", "POST_FLOORPLAN_TCL", "TAPCELL_TCL"]),
    ("place", ["3_"], ["POST_GLOBAL_PLACE_SKIP_IO_TCL", "POST_GLOBAL_PLACE_TCL", "POST_DETAIL_PLACE_TCL",
                       "FASTROUTE_TCL"]),
    ("cts", ["4_"], ["PRE_CTS_TCL", "POST_CTS_TCL"]),
    ("grt", ["5_1_", "route.guide"], ["PRE_GLOBAL_ROUTE_TCL", "POST_GLOBAL_ROUTE_TCL"]),
    ("route", ["5_2_", "5_3_", "5_route"], ["POST_FILLCELL_TCL"]),
    ("finish", ["6_"], ["FILL_CONFIG"]),
]
VARIABLES = [name for _, _, names in STAGES for name in names]
SOURCE = re.compile(r"^\s*source\s+(.*)$", re.M)
INCLUDE = re.compile(r"^\s*-?include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)", re.M)


def settings_files(config):
    """The variant's settings file and the files it includes beside itself."""
    found, waiting = [], [os.path.abspath(config)]
    while waiting:
        path = waiting.pop(0)
        if path in found:
            continue
        found.append(path)
        with open(path) as handle:
            text = handle.read()
        waiting += [os.path.join(os.path.dirname(path), name) for name in INCLUDE.findall(text)]
    return found


def sourced(path):
    """Tcl files beside PATH that it sources, by the file name its source line ends in."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    folder = os.path.dirname(path)
    found = []
    for line in SOURCE.findall(text):
        names = re.findall(r"([\w.-]+\.tcl)\b", line)
        if names and os.path.isfile(os.path.join(folder, names[-1])):
            found.append(os.path.join(folder, names[-1]))
    return found


def with_sourced(paths):
    found, waiting = [], list(paths)
    while waiting:
        path = waiting.pop(0)
        if path in found:
            continue
        found.append(path)
        if path.endswith(".tcl"):
            waiting += sourced(path)
    return found


def main():
    if sys.argv[1:] == ["--variables"]:
        print("\n".join(VARIABLES))
        return 0
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    results, config = sys.argv[1], sys.argv[2]
    values = {}
    for line in sys.stdin:
        name, colon, value = line.partition(":")
        if colon and name.strip() in VARIABLES:
            values[name.strip()] = value.strip()
    missing = [name for name in VARIABLES if name not in values]
    if missing:
        sys.exit(f"stage_inputs: the flow printed no value for {', '.join(missing)}")

    digest = hashlib.sha256()
    for path in settings_files(config):
        digest.update(path.encode() + b"\0" + open(path, "rb").read())
    stamps = os.path.join(results, ".inputs")
    os.makedirs(stamps, exist_ok=True)
    entries = sorted(os.listdir(results))
    stale = False
    for stage, prefixes, names in STAGES:
        files = []
        for name in names:
            digest.update(f"{name}={values[name]}\0".encode())
            for word in values[name].split():
                if os.path.isfile(word):
                    files.append(os.path.abspath(word))
                elif word.startswith("/") and not word.startswith("-"):
                    sys.exit(f"stage_inputs: {name} names {word}, which does not exist")
        for path in with_sourced(files):
            digest.update(path.encode() + b"\0" + open(path, "rb").read())
        value = digest.hexdigest()
        stamp = os.path.join(stamps, stage)
        outputs = [entry for entry in entries if any(entry.startswith(prefix) for prefix in prefixes)]
        kept = open(stamp).read().strip() if os.path.isfile(stamp) else None
        if not stale and kept != value and (outputs or kept is not None):
            stale = True
            reason = "its inputs changed" if kept else "its results have no record of their inputs"
            print(f"stage_inputs: {stage} is redone from here on, since {reason}")
        if stale:
            for entry in outputs:
                os.remove(os.path.join(results, entry))
        with open(stamp, "w") as handle:
            handle.write(value + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
