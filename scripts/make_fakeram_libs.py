#!/usr/bin/env python3
"""Fakeram Liberty without power groups."""

import argparse
import os
import re
import sys

MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"]
POWER_GROUPS = ("internal_power", "leakage_power")
POWER_ATTRIBUTES = ("cell_leakage_power",)


def strip_power(text):
    lines = text.splitlines(keepends=True)
    kept = []
    depth = 0
    skipping = False
    removed = 0
    for line in lines:
        stripped = line.strip()
        if not skipping:
            name = re.match(r"([A-Za-z_]+)\s*\(", stripped)
            if name and name.group(1) in POWER_GROUPS and stripped.endswith("{"):
                skipping = True
                depth = 0
                removed += 1
            elif stripped.split(":")[0].strip() in POWER_ATTRIBUTES:
                removed += 1
                continue
        if skipping:
            depth += line.count("{") - line.count("}")
            if depth <= 0:
                skipping = False
            continue
        kept.append(line)
    if skipping:
        raise ValueError("unbalanced braces in a power group")
    return "".join(kept), removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="folder for the copies")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms/asap7/lib/NLDM"))
    args = parser.parse_args()

    os.makedirs(args.output, exist_ok=True)
    failed = False
    for macro in MACROS:
        source = os.path.join(args.lib_dir, macro + ".lib")
        with open(source) as handle:
            original = handle.read()
        copy, removed = strip_power(original)

        # check the copy before writing it
        problems = []
        if removed == 0:
            problems.append("no power group found")
        if re.search(r"\b(internal_power|leakage_power|cell_leakage_power)\b", copy):
            problems.append("a power group is left")
        for group in ("timing()", "cell_rise", "cell_fall", "rise_constraint", "fall_constraint", "pin(", "bus("):
            if original.count(group) != copy.count(group):
                problems.append("%s count changed" % group)
        if problems:
            print("FAIL %s: %s" % (macro, ", ".join(problems)))
            failed = True
            continue

        target = os.path.join(args.output, macro + ".lib")
        with open(target, "w") as handle:
            handle.write(copy)
        print("wrote %s (%d power groups removed)" % (target, removed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
