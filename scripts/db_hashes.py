#!/usr/bin/env python3
"""Hashes of the flow's result files, written or compared against a list.

    db_hashes.py write RESULTS VARIANT...          print 'variant/file sha256' lines
    db_hashes.py compare RESULTS LIST [VARIANT...]  compare with a written list

GDS and SPEF files carry the time they were written, so they are left out;
the GDS of revision A is compared by an XOR of its layers instead
(scripts/gds_xor.py). A file that is missing on either side fails. A list
line 'variant/file varies REASON' names a file whose content is known to
differ between builds; it must exist, and its hash is printed, not compared.
A line 'variant/file stripped SHA256 REASON' is compared with every source
attribute blanked (a string naming an RTL file and line, which Yosys writes
into its netlists and moves whenever the RTL text moves); write gives such a
line for every file that carries one.
"""
import hashlib
import os
import re
import sys

SKIPPED_SUFFIXES = (".gds", ".spef")
SOURCE_ATTRIBUTE = re.compile(rb'"[^"\n]*\.s?v:[0-9][^"\n]*"')
STRIPPED_REASON = "carries source attributes (RTL file and line), which move with the RTL text; compared with them blanked"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def stripped_digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(SOURCE_ATTRIBUTE.sub(b'""', handle.read())).hexdigest()


def has_source_attributes(path):
    with open(path, "rb") as handle:
        return SOURCE_ATTRIBUTE.search(handle.read()) is not None


def hashes(results, variants):
    table = {}
    for variant in variants:
        folder = os.path.join(results, variant)
        if not os.path.isdir(folder):
            sys.exit(f"db_hashes: no results folder {folder}")
        for name in sorted(os.listdir(folder)):
            path = os.path.join(folder, name)
            if os.path.isfile(path) and not name.endswith(SKIPPED_SUFFIXES):
                table[f"{variant}/{name}"] = digest(path)
    return table


def read_list(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(maxsplit=2)
            if len(fields) == 3 and fields[1] == "varies":
                table[fields[0]] = "varies"
                continue
            if len(fields) == 3 and fields[1] == "stripped":
                value = fields[2].split(maxsplit=1)
                if len(value) != 2 or len(value[0]) != 64:
                    sys.exit(f"db_hashes: {path}:{number}: cannot read '{line}'")
                table[fields[0]] = ("stripped", value[0])
                continue
            if len(fields) != 2 or len(fields[1]) != 64:
                sys.exit(f"db_hashes: {path}:{number}: cannot read '{line}'")
            table[fields[0]] = fields[1]
    return table


def main():
    if len(sys.argv) >= 4 and sys.argv[1] == "write":
        for name, value in hashes(sys.argv[2], sys.argv[3:]).items():
            path = os.path.join(sys.argv[2], name)
            if has_source_attributes(path):
                print(name, "stripped", stripped_digest(path), STRIPPED_REASON)
            else:
                print(name, value)
        return 0
    if len(sys.argv) >= 4 and sys.argv[1] == "compare":
        expected = read_list(sys.argv[3])
        variants = sys.argv[4:] or sorted({name.split("/")[0] for name in expected})
        expected = {name: value for name, value in expected.items() if name.split("/")[0] in variants}
        found = hashes(sys.argv[2], variants)
        failures = 0
        for name in sorted(set(expected) | set(found)):
            if name not in found:
                print(f"MISSING {name}")
                failures += 1
            elif name not in expected:
                print(f"NEW     {name} {found[name][:12]}")
                failures += 1
            elif expected[name] == "varies":
                print(f"varies  {name} {found[name][:12]}")
            elif isinstance(expected[name], tuple):
                blanked = stripped_digest(os.path.join(sys.argv[2], name))
                if blanked != expected[name][1]:
                    print(f"DIFFERS {name} {blanked[:12]} against {expected[name][1][:12]} with source attributes blanked")
                    failures += 1
                else:
                    print(f"equal   {name} {blanked[:12]} with source attributes blanked")
            elif found[name] != expected[name]:
                print(f"DIFFERS {name} {found[name][:12]} against {expected[name][:12]}")
                failures += 1
            else:
                print(f"equal   {name} {found[name][:12]}")
        print(f"Hashes: {len(found)} files of {', '.join(variants)} compared, {failures} differ or are missing")
        if failures:
            print("FAIL: result files differ from the list")
            return 1
        return 0
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main())
