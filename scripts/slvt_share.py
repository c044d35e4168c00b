"""SLVT share of d2dx_port."""

import argparse
import collections
import glob
import os
import re
import sys

import odb

FLAVOURS = (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"))
SUFFIX = re.compile(r"_ASAP7_75t_([A-Z]+)$")
MACRO_MASTERS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")

# Taps, fill and decap carry no signal, and their number follows the row
# length and the fill step rather than the logic, so they are left out.
PHYSICAL_TYPES = {"CORE_WELLTAP": "tap", "CORE_SPACER": "fill and decap", "CORE_ANTENNACELL": "antenna"}
PHYSICAL_NAMES = (("TAPCELL", "tap"), ("FILLER", "fill and decap"), ("DECAP", "fill and decap"))


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, name + ".lef") for name in MACRO_MASTERS]
    return lefs


def load_block(path, lefs):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        return None, "%s is missing or empty" % path
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        db = odb.read_db(db, path)
    else:
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        return None, "no design in %s" % path
    return db.getChip().getBlock(), None


def physical_group(master):
    if master.getType() in PHYSICAL_TYPES:
        return PHYSICAL_TYPES[master.getType()]
    if master.getType().startswith("ENDCAP"):
        return "endcap"
    for prefix, group in PHYSICAL_NAMES:
        if master.getName().startswith(prefix):
            return group
    return None


def main():
    parser = argparse.ArgumentParser(
        description="SLVT share of d2dx_port. Run it as openroad -python -exit scripts/slvt_share.py ...")
    parser.add_argument("database", help="an .odb, or a .def read with --lef")
    parser.add_argument("--limit", type=float, default=35.0, help="highest SLVT share in percent")
    parser.add_argument("--lef", action="append", help="LEF for a DEF, technology first")
    parser.add_argument("--expect-fail", choices=("input", "flavour", "share"),
                        help="pass only if this check fails")
    args = parser.parse_args()

    print("slvt_share: reading %s" % args.database, flush=True)
    failed = []
    block, error = load_block(args.database, args.lef or default_lefs())
    if block is None:
        print("FAIL input: %s" % error, flush=True)
        return finish(["input"], args.expect_fail)

    # Sort every instance
    # Macros are not standard cells and have no flavour. Tie cells stay in the
    # count, because they are netlist cells that leak like any other.
    flavour_count = collections.Counter()
    unknown = collections.Counter()
    left_out = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            left_out["macro"] += 1
            continue
        group = physical_group(master)
        if group:
            left_out[group] += 1
            continue
        match = SUFFIX.search(master.getName())
        if match and match.group(1) in dict(FLAVOURS):
            flavour_count[match.group(1)] += 1
        else:
            unknown[master.getName()] += 1

    # Report what was counted
    counted = sum(flavour_count.values()) + sum(unknown.values())
    print("slvt_share: left out: %s" % (", ".join("%s %d" % (group, left_out[group]) for group in sorted(left_out))
                                        or "nothing"), flush=True)
    print("slvt_share: counted %d standard cells, ties, buffers and clock gates included" % counted, flush=True)
    if counted == 0:
        print("FAIL input: no standard cells in %s" % args.database, flush=True)
        return finish(["input"], args.expect_fail)
    print("  %-8s %8s %8s" % ("flavour", "cells", "share"), flush=True)
    for suffix, name in FLAVOURS:
        print("  %-8s %8d %7.1f%%" % (name, flavour_count[suffix], 100.0 * flavour_count[suffix] / counted), flush=True)

    # Flavour of every counted cell
    if unknown:
        masters = ", ".join("%s (%d)" % (name, unknown[name]) for name in sorted(unknown)[:8])
        print("FAIL flavour: %d counted cells have no known flavour: %s" % (sum(unknown.values()), masters), flush=True)
        failed.append("flavour")
    else:
        print("PASS flavour: every counted cell is LVT, RVT or SLVT", flush=True)

    # SLVT against the limit
    share = 100.0 * flavour_count["SL"] / counted
    print("FIGURE slvt_share_pct %.2f" % share, flush=True)
    if share > args.limit:
        print("FAIL share: SLVT %.2f%% of %d cells, limit %g%%" % (share, counted, args.limit), flush=True)
        failed.append("share")
    else:
        print("PASS share: SLVT %.2f%% of %d cells, limit %g%%" % (share, counted, args.limit), flush=True)
    return finish(failed, args.expect_fail)


def finish(failed, expected):
    if expected:
        if expected in failed:
            print("slvt_share: %s failed as expected" % expected, flush=True)
            return 0
        print("slvt_share: %s was expected to fail and did not" % expected, flush=True)
        return 1
    if failed:
        print("slvt_share: FAIL (%s)" % " ".join(failed), flush=True)
        return 1
    print("slvt_share: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
