#!/usr/bin/env python3
"""Hold and power census tables"""

import csv
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

RUN = Path(os.environ.get("RUN_DIR", "build"))
OUT = Path(os.environ.get("CENSUS_DIR", "build/hold_census")) / "out"
SIGNOFF = RUN / "signoff" / "d2dx_port"
LOGS = RUN / "orfs" / "logs" / "asap7" / "d2dx_port" / "base"
KINDS = ["si_chain", "si_head", "lockup_d", "scan_out", "func_d", "macro"]
HOLD_BINS = [("<0", -math.inf, 0), ("0-5", 0, 5), ("5-10", 5, 10), ("10-15", 10, 15)]
SETUP_BINS = [("<20", -math.inf, 20), ("20-50", 20, 50), ("50-100", 50, 100),
              ("100-200", 100, 200), ("200-400", 200, 400), (">400", 400, math.inf)]

failures = []


def say(message):
    print(f"census_tables: {message}", flush=True)


def fail(message):
    failures.append(message)
    print(f"census_tables: FAIL: {message}", file=sys.stderr, flush=True)


def read_tsv(path):
    if not path.is_file():
        fail(f"{path} does not exist")
        return []
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def kind_group(kind):
    return kind if kind in KINDS else "other"


def bin_of(value, bins):
    for name, low, high in bins:
        if low <= value < high:
            return name
    return None


def table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    lines += ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows]
    return "\n".join(lines)


def percentile(values, fraction):
    ordered = sorted(values)
    if not ordered:
        return float("nan")
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = math.ceil(position)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


# Endpoints under the margin
def endpoint_tables(tag):
    rows = read_tsv(OUT / f"{tag}.ends.tsv")
    under = [row for row in rows if float(row["slack_ps"]) < 15]
    counts = defaultdict(Counter)
    others = Counter()
    for row in under:
        group = kind_group(row["kind"])
        counts[group][bin_of(float(row["slack_ps"]), HOLD_BINS)] += 1
        if group == "other":
            others[row["kind"]] += 1
    return rows, under, counts, others


def part_one(sections):
    stages = [("4_1_tree", "placement"), ("4_cts", "placement"), ("5_1_grt", None)]
    modes = ["flow", "func", "shift"]
    text = ["## 1. Endpoints under the 15 ps margin at FF", ""]
    text.append("Counts are endpoints whose worst hold slack is under 15 ps, by kind and by slack bin. "
                "The kinds come from the endpoint pin and the chain file: si_chain is an SI pin fed "
                "from the previous element of its chain, si_head the first SI of a chain behind scan_in.")
    text.append("")
    summary_rows = []
    for stage, estimate in stages:
        for mode in modes:
            tag = f"{stage}_{mode}"
            if stage == "5_1_grt":
                estimates = sorted(OUT.glob(f"{tag}.global_route*.ends.tsv")) or sorted(OUT.glob(f"{tag}.placement.ends.tsv"))
                if not estimates:
                    fail(f"no endpoint file for {tag}")
                    continue
                file_tag = estimates[0].name[: -len(".ends.tsv")]
            else:
                file_tag = f"{tag}.{estimate}"
            rows, under, counts, others = endpoint_tables(file_tag)
            if not rows:
                continue
            total = Counter()
            for group in counts.values():
                total.update(group)
            summary_rows.append([stage, mode, file_tag.split(".", 1)[1], len(rows), len(under)]
                                + [total[name] for name, _, _ in HOLD_BINS]
                                + [sum(counts[kind].values()) for kind in KINDS + ["other"]])
            sections[file_tag] = (rows, under, counts, others)
    text.append(table(["stage", "SDC", "parasitics", "endpoints", "under 15", "<0", "0-5", "5-10", "10-15"]
                      + KINDS + ["other"], summary_rows))
    text.append("")
    for file_tag, (rows, under, counts, others) in sections.items():
        if file_tag.startswith("final"):
            continue
        text.append(f"### {file_tag}")
        text.append("")
        text.append(table(["kind"] + [name for name, _, _ in HOLD_BINS] + ["total"],
                          [[kind] + [counts[kind][name] for name, _, _ in HOLD_BINS] + [sum(counts[kind].values())]
                           for kind in KINDS + ["other"] if counts[kind]]))
        if others:
            text.append("")
            text.append("Other endpoints: " + ", ".join(f"{kind} {count}" for kind, count in others.most_common()) + ".")
        text.append("")
        paths = {row["pin"]: row for row in read_tsv(OUT / f"{file_tag}.paths.tsv")}
        worst_rows = []
        for kind in KINDS + ["other"]:
            members = sorted((row for row in under if kind_group(row["kind"]) == kind), key=lambda row: float(row["slack_ps"]))
            for row in members[:10]:
                path = paths.get(row["pin"], {})
                branch = ""
                if row["kind"].startswith("si"):
                    if path and path["launch_clock_cells"] == "":
                        branch = f"launched from {path['start']}"
                    elif path:
                        branch = "same leaf" if path["same_leaf"] == "1" else f"{path['common_cell']} (depth {path['common_depth']})"
                        if path["launch_is_previous"] != "1":
                            branch += f", launched by {path['start']}"
                    else:
                        branch = "no path record"
                worst_rows.append([kind, row["pin"], row["slack_ps"], branch])
        text.append("<details><summary>worst 10 of each kind</summary>")
        text.append("")
        text.append(table(["kind", "endpoint", "slack ps", "clock paths part at"], worst_rows))
        text.append("")
        text.append("</details>")
        text.append("")
        si_paths = [row for row in paths.values() if row["kind"] == "si_chain"]
        if si_paths:
            same = sum(1 for row in si_paths if row["same_leaf"] == "1")
            depths = Counter(row["common_depth"] for row in si_paths if row["same_leaf"] != "1")
            text.append(f"SI endpoints under 15 ps: {len(si_paths)}, of which {same} have launch and capture on the "
                        f"same leaf net. The others part at depth " +
                        ", ".join(f"{depth} ({count})" for depth, count in sorted(depths.items(), key=lambda item: int(item[0]))) + ".")
            cells = Counter(row["common_cell"] for row in si_paths if row["same_leaf"] != "1")
            if cells:
                text.append("Most frequent last common cells: " + ", ".join(f"{cell} {count}" for cell, count in cells.most_common(8)) + ".")
            text.append("")
    return text


# Hold buffers by stage and kind
def hold_names(tag):
    return {row["instance"]: row for row in read_tsv(OUT / f"{tag}.hold.tsv")}


def part_two(text):
    text += ["## 2. Hold buffers by stage and kind", ""]
    stages = {"4_1_tree": hold_names("4_1_tree_flow"), "4_cts": hold_names("4_cts_flow"),
              "5_1_grt": hold_names("5_1_grt_flow"), "6_final": hold_names("final_func")}
    eco_added = []
    route_log = LOGS / "5_2_route.log"
    for line in route_log.read_text().splitlines():
        match = re.match(r"eco: added (\S+) \((\S+)\)", line)
        if match and match.group(1).startswith("hold"):
            eco_added.append(match.group(1))
    table_rows = [[stage, len(names), Counter(row["master"] for row in names.values()).most_common(4)]
                  for stage, names in stages.items()]
    text.append(table(["database", "hold* instances", "main masters"], table_rows))
    text.append("")
    tree = set(stages["4_1_tree"])
    cts = set(stages["4_cts"])
    grt = set(stages["5_1_grt"])
    final = set(stages["6_final"])
    flow_rows = [
        ["in 4_cts, not in 4_1_tree (tree stage)", len(cts - tree)],
        ["in 4_1_tree, not in 4_cts", len(tree - cts)],
        ["in 5_1_grt, not in 4_cts (global route stage)", len(grt - cts)],
        ["in 4_cts, not in 5_1_grt (removed at global route)", len(cts - grt)],
        ["in 6_final, not in 5_1_grt (after global route)", len(final - grt)],
        ["in 5_1_grt, not in 6_final", len(grt - final)],
        ["named by the post-route ECO log (eco: added)", f"{len(eco_added)}: {', '.join(eco_added)}"],
    ]
    text.append(table(["set", "count"], flow_rows))
    text.append("")
    final_rows = stages["6_final"]
    labels = Counter(row["label"] for row in final_rows.values())
    logic = Counter(row["label"] for row in final_rows.values() if row["through_logic"] == "1")
    origin = {}
    for name in final:
        origin[name] = "tree" if name in cts else ("global route" if name in grt else "post-route")
    by_origin = defaultdict(Counter)
    for name, row in final_rows.items():
        by_origin[row["label"]][origin[name]] += 1
    text.append(table(["feeds", "hold buffers", "via logic", "from tree", "from global route", "from post-route"],
                      [[label, count, logic[label], by_origin[label]["tree"], by_origin[label]["global route"],
                        by_origin[label]["post-route"]] for label, count in labels.most_common()]))
    text.append("")
    mixed = Counter(row["kinds"] for row in final_rows.values() if row["label"] == "mixed")
    if mixed:
        text.append("Mixed buffers feed: " + ", ".join(f"{kinds} ({count})" for kinds, count in mixed.most_common(6)) + ".")
        text.append("")
    return labels


def removal_tables(text, labels):
    text += ["### Hold buffers a hold check at FF needs (estimated parasitics)", ""]
    text.append("These figures use placement-estimated parasitics on 6_final.odb before and after the buffers "
                "are taken out, not the extraction.")
    text.append("")
    for mode in ["func", "shift"]:
        base = {row["pin"]: float(row["slack_ps"]) for row in read_tsv(OUT / f"final_{mode}.placement.ends.tsv")}
        if not base:
            continue
        rows = []
        for label in list(labels) + ["all"]:
            path = OUT / f"final_{mode}.removed_{label.replace(':', '_').replace('/', '_')}.tsv"
            removed = read_tsv(path)
            if not removed:
                continue
            new_zero = Counter()
            new_ten = Counter()
            worst = min(float(row["slack_ps"]) for row in removed)
            for row in removed:
                slack = float(row["slack_ps"])
                before = base.get(row["pin"], math.inf)
                if slack < 0 <= before:
                    new_zero[kind_group(row["kind"])] += 1
                if slack < 10 <= before:
                    new_ten[kind_group(row["kind"])] += 1
            buffers = sum(labels.values()) if label == "all" else labels[label]
            rows.append([label, buffers, f"{worst:.1f}", sum(new_zero.values()),
                         ", ".join(f"{kind} {count}" for kind, count in new_zero.most_common()),
                         sum(new_ten.values()), ", ".join(f"{kind} {count}" for kind, count in new_ten.most_common())])
        text.append(f"{mode}.sdc at FF, baseline worst {min(base.values()):.1f} ps:")
        text.append("")
        text.append(table(["removed", "buffers", "worst ps", "new <0", "new <0 by kind", "new <10", "new <10 by kind"], rows))
        text.append("")

    # Count the buffers in front of an endpoint that fails without any hold buffer
    buffers = read_tsv(OUT / "final_func.hold.tsv")
    failing = {0: set(), 10: set()}
    for mode in ["func", "shift"]:
        for row in read_tsv(OUT / f"final_{mode}.removed_all.tsv"):
            for limit in failing:
                if float(row["slack_ps"]) < limit:
                    failing[limit].add(row["pin"])
    rows = []
    for limit, pins in failing.items():
        needed = [row for row in buffers if pins & set(row["endpoints"].split(","))]
        by_label = Counter(row["label"] for row in needed)
        rows.append([f"< {limit} ps", len(pins), len(needed), ", ".join(f"{label} {count}" for label, count in by_label.most_common())])
    text.append("With every hold buffer out, the endpoints below fail in func or shift, and the buffers "
                "that feed them are counted as needed. A buffer in series with others counts in full, "
                "so this is an upper bound on the buffers that the checks need.")
    text.append("")
    text.append(table(["endpoint slack without buffers", "endpoints", "buffers feeding them", "by what they feed"], rows))
    text.append("")


# Estimate against extraction
def clock_split(report, pins):
    """Launch clock, data arrival, capture clock and slack for each listed pin, in report order"""
    found = {}
    if not report.is_file():
        fail(f"{report} does not exist")
        return found
    sections = report.read_text().split("Startpoint: ")[1:]
    if len(sections) != len(pins):
        fail(f"{report} has {len(sections)} paths for {len(pins)} listed endpoints")
        return found
    for pin, section in zip(pins, sections):
        endpoint = re.search(r"^Endpoint: (\S+)", section, re.M).group(1)
        if not pin.startswith(endpoint):
            fail(f"{report}: path to {endpoint} where {pin} was listed")
            continue
        launch_part, capture_part = section.split("data arrival time", 1)
        times = lambda text: [float(match) for match in re.findall(r"^\s+-?[0-9.]+\s+(-?[0-9.]+) [v^] \S+/(?:CLK|clk) \(", text, re.M)]
        launch = times(launch_part)
        capture = times(capture_part.split("clock uncertainty")[0])
        arrival = float(re.findall(r"^\s+(-?[0-9.]+)\s+$", launch_part, re.M)[-1]) if re.findall(r"^\s+(-?[0-9.]+)\s+$", launch_part, re.M) else None
        slack = float(re.search(r"^\s+(-?[0-9.]+)\s+slack", section, re.M).group(1))
        found[pin] = (launch[0] if launch else 0.0, arrival, capture[-1] if capture else 0.0, slack)
    return found


def part_three(text):
    text += ["## 3. Flow estimate against sign-off extraction, for hold at FF", ""]
    changed = set()
    grt_cells = {row["instance"]: row["master"] for row in read_tsv(OUT / "grt_cells.tsv")} if (OUT / "grt_cells.tsv").is_file() else None
    for mode in ["func", "shift"]:
        spef = {row["pin"]: row for row in read_tsv(OUT / f"final_{mode}_spef.spef.ends.tsv")}
        estimate = {row["pin"]: row for row in read_tsv(OUT / f"final_{mode}.placement.ends.tsv")}
        if not spef or not estimate:
            continue
        report = SIGNOFF / "timing" / mode / "FF" / "hold.rpt"
        slacks = [float(match) * 1000 for match in re.findall(r"^\s+(-?[0-9.]+)\s+slack", report.read_text(), re.M)]
        ours = min(float(row["slack_ps"]) for row in spef.values())
        signoff_worst = min(slacks) if slacks else float("nan")
        agree = abs(ours - signoff_worst) <= 1.0
        if not agree:
            fail(f"{mode}: extracted worst {ours:.2f} ps against sign-off {signoff_worst:.2f} ps")
        text.append(f"{mode}.sdc: worst extracted hold slack {ours:.2f} ps here, {signoff_worst:.2f} ps in "
                    f"sign-off's timing/{mode}/FF/hold.rpt ({'agree' if agree else 'DO NOT agree'} within 1 ps).")
        text.append("")

        # Compare every endpoint with sign-off's own table
        signoff = {}
        for line in (SIGNOFF / "timing" / mode / "FF" / "sta.tsv").read_text().splitlines():
            fields = line.split("\t")
            if fields[:2] == ["slack", "min"]:
                signoff[fields[5]] = min(signoff.get(fields[5], math.inf), float(fields[4]) * 1000)
        offsets = [float(row["slack_ps"]) - signoff[pin] for pin, row in spef.items() if pin in signoff]
        apart = Counter(kind_group(spef[pin]["kind"]) for pin in spef
                        if pin in signoff and abs(float(spef[pin]["slack_ps"]) - signoff[pin]) > 1)
        text.append(f"Against sign-off's timing/{mode}/FF/sta.tsv, {len(offsets)} of {len(spef)} endpoints are "
                    f"found there ({len(signoff)} in the table), and {sum(apart.values())} differ by more than 1 ps"
                    + (": " + ", ".join(f"{kind} {count}" for kind, count in apart.most_common()) if apart else "")
                    + f". The largest difference is {max((abs(value) for value in offsets), default=float('nan')):.2f} ps.")
        text.append("")
        pairs = []
        for pin, row in spef.items():
            extracted = float(row["slack_ps"])
            if extracted < 50 and pin in estimate:
                pairs.append((extracted - float(estimate[pin]["slack_ps"]), pin, row["kind"], extracted,
                              float(estimate[pin]["slack_ps"])))
        differences = [pair[0] for pair in pairs]
        text.append(table(["endpoints (extracted < 50 ps)", "p0.1", "p1", "p5", "p50", "min", "max"],
                          [[len(pairs)] + [f"{percentile(differences, fraction):.2f}" for fraction in (0.001, 0.01, 0.05, 0.5)]
                           + [f"{min(differences):.2f}", f"{max(differences):.2f}"]]))
        text.append("")
        worst_pins = [pair[1] for pair in sorted(pairs)[:20]]
        (OUT / f"final_{mode}.detail_pins.txt").write_text("\n".join(worst_pins) + "\n")
        spef_paths = {row["pin"]: row for row in read_tsv(OUT / f"final_{mode}_spef.spef.paths.tsv")}
        estimate_paths = {row["pin"]: row for row in read_tsv(OUT / f"final_{mode}.placement.paths.tsv")}
        for detail, target in [(f"final_{mode}_spef_detail.detail_spef", spef_paths),
                               (f"final_{mode}_detail.detail_placement", estimate_paths)]:
            path = OUT / f"{detail}.paths.tsv"
            if path.is_file():
                for row in read_tsv(path):
                    target.setdefault(row["pin"], row)
        worst_rows = []
        listed_file = OUT / f"final_{mode}.detail_pins.txt"
        listed = listed_file.read_text().split() if listed_file.is_file() else []
        split_spef = clock_split(OUT / f"final_{mode}_spef_detail.detail_spef.rpt", listed)
        split_estimate = clock_split(OUT / f"final_{mode}_detail.detail_placement.rpt", listed)
        for difference, pin, kind, extracted, estimated in sorted(pairs)[:20]:
            if pin in split_spef and pin in split_estimate:
                la, aa, ca, sa = split_spef[pin]
                lb, ab, cb, sb = split_estimate[pin]
                parts = f"{la - lb:+.1f} / {(aa - la) - (ab - lb):+.1f} / {ca - cb:+.1f}"
                same_start = ""
            else:
                parts = "no detail report"
                same_start = ""
            worst_rows.append([pin, kind, f"{extracted:.1f}", f"{estimated:.1f}", f"{difference:+.1f}", parts + same_start])
        text.append(table(["endpoint", "kind", "extracted ps", "estimate ps", "difference", "launch clock / data / capture clock"], worst_rows))
        text.append("")
        by_kind = defaultdict(list)
        for difference, pin, kind, extracted, estimated in pairs:
            by_kind[kind_group(kind)].append(difference)
        text.append(table(["kind", "endpoints", "p1", "p5", "p50"],
                          [[kind, len(values)] + [f"{percentile(values, fraction):.2f}" for fraction in (0.01, 0.05, 0.5)]
                           for kind, values in sorted(by_kind.items(), key=lambda item: -len(item[1]))]))
        text.append("")

        # Compare with the global route estimate where the worst path's cells did not change
        grt_masters = {row["instance"]: row["master"] for row in read_tsv(OUT / "5_1_grt_cells.cells.tsv")}
        final_masters = {row["instance"]: row["master"] for row in read_tsv(OUT / "final_func.cells.tsv")}
        grt_files = sorted(OUT.glob(f"5_1_grt_{mode}.global_route*.ends.tsv"))
        if not grt_masters or not grt_files:
            fail(f"{mode}: no global route estimate to compare with")
            continue
        grt = {row["pin"]: float(row["slack_ps"]) for row in read_tsv(grt_files[0])}
        kept = []
        changed = 0
        for difference, pin, kind, extracted, estimated in pairs:
            path = spef_paths.get(pin)
            cells = []
            if path:
                for field in ("data_cells", "launch_clock_cells", "capture_clock_cells"):
                    cells += [cell for cell in path[field].split(",") if cell]
            same = path is not None and pin in grt and all(
                "/" not in cell and (cell not in final_masters or grt_masters.get(cell) == final_masters[cell]) for cell in cells)
            if same:
                kept.append((extracted - grt[pin], pin, kind))
            else:
                changed += 1
        values = [item[0] for item in kept]
        text.append(f"Against the global route estimate on 5_1_grt.odb ({grt_files[0].name.split('.')[1]}), "
                    f"{len(kept)} endpoints have a worst extracted path whose cells all stand in 5_1_grt.odb "
                    f"with the same master, and {changed} do not and are left out.")
        text.append("")
        if values:
            text.append(table(["endpoints", "p0.1", "p1", "p5", "p50", "min"],
                              [[len(values)] + [f"{percentile(values, fraction):.2f}" for fraction in (0.001, 0.01, 0.05, 0.5)]
                               + [f"{min(values):.2f}"]]))
            text.append("")
            text.append(table(["endpoint", "kind", "extracted minus global route estimate"],
                              [[pin, kind, f"{value:+.1f}"] for value, pin, kind in sorted(kept)[:10]]))
            text.append("")
    return text


# Power by group
def part_four(text):
    text += ["## 4. Power and thresholds", ""]
    power = read_tsv(SIGNOFF / "power" / "instances.tsv")
    cells = {row["instance"]: row for row in read_tsv(OUT / "final_func.cells.tsv")}
    if not power or not cells:
        return text
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    missing = 0
    for row in power:
        cell = cells.get(row["instance"])
        if cell is None:
            missing += 1
            group = "not in database"
        else:
            group = cell["group"]
        entry = sums[group]
        entry[0] += 1
        for index, key in enumerate(["internal_w", "switching_w", "leakage_w", "total_w"], 1):
            entry[index] += float(row[key])
    if missing:
        fail(f"{missing} power table instances are not in the database")
    grand = sum(entry[4] for entry in sums.values())
    text.append(table(["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share"],
                      [[group, entry[0]] + [f"{value * 1e3:.3f}" for value in entry[1:]] + [f"{entry[4] / grand:.1%}"]
                       for group, entry in sorted(sums.items(), key=lambda item: -item[1][4])]
                      + [["all", sum(entry[0] for entry in sums.values())]
                         + [f"{sum(entry[index] for entry in sums.values()) * 1e3:.3f}" for index in range(1, 5)] + ["100%"]]))
    text.append("")
    disagree = sum(1 for row in cells.values() if row["group"] == "clock" and row["sta_clock_input"] != "1")
    extra = sum(1 for row in cells.values() if row["group"] not in ("clock", "register", "macro") and row["sta_clock_input"] == "1")
    text.append(f"Clock cells come from inputs on nets of signal type CLOCK in 6_final.odb. Of them, {disagree} have "
                f"no input that the timer counts as clock network in func, and {extra} cells outside the clock group do.")
    text.append("")
    setup = read_tsv(OUT / "final_setup_SS.setup.tsv")
    by_instance = {row["instance"]: row for row in power}
    bins = defaultdict(lambda: [0, 0.0, 0.0])
    for row in setup:
        cell = cells.get(row["instance"])
        if cell is None or cell["group"] in ("clock", "physical", "macro"):
            continue
        flavour = "SLVT" if row["master"].endswith("_SL") else "LVT"
        name = "unconstrained" if row["slack_ps"] == "unconstrained" else bin_of(float(row["slack_ps"]), SETUP_BINS)
        entry = bins[(flavour, cell["group"], name)]
        entry[0] += 1
        if row["instance"] in by_instance:
            entry[1] += float(by_instance[row["instance"]]["leakage_w"])
            entry[2] += float(by_instance[row["instance"]]["total_w"])
    rows = []
    for flavour in ["SLVT", "LVT"]:
        for group in ["combinational", "register", "hold"]:
            for name in [bin_name for bin_name, _, _ in SETUP_BINS] + ["unconstrained"]:
                entry = bins.get((flavour, group, name))
                if entry:
                    rows.append([flavour, group, name, entry[0], f"{entry[1] * 1e6:.2f}", f"{entry[2] * 1e3:.4f}"])
        total = [sum(entry[index] for key, entry in bins.items() if key[0] == flavour) for index in range(3)]
        rows.append([flavour, "all", "all", total[0], f"{total[1] * 1e6:.2f}", f"{total[2] * 1e3:.4f}"])
    text.append(table(["flavour", "group", "setup slack ps (SS, SS.spef, func)", "cells", "leakage uW", "total mW"], rows))
    text.append("")
    return text


def main():
    sections = {}
    text = part_one(sections)
    labels = part_two(text)
    removal_tables(text, labels)
    part_three(text)
    part_four(text)
    target = OUT / "tables.md"
    target.write_text("\n".join(text) + "\n")
    say(f"wrote {target}")
    if failures:
        say(f"{len(failures)} failures")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
