#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("reports", type=Path)
parser.add_argument("--idle-limit", type=float, default=15.0)
parser.add_argument("--two-sinks-limit", type=float, default=35.0)
parser.add_argument("--slvt-limit", type=float, default=35.0)
parser.add_argument("--annotation-floor", type=float, default=90.0)
parser.add_argument("--breakdown", type=Path, help="file for power by unit and class, from cell_classes.txt")
args = parser.parse_args()

workloads = ["full_load", "two_sinks", "idle"]
groups = {"standard", "video_repeater", "macro", "video_flop", "video_clock_buffer"}
header = "instance\tmaster\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
failures = []


def stop(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_lines(path):
    if not path.is_file():
        stop(f"missing report {path}")
    return path.read_text().splitlines()


# per-instance power, in watts
totals = {}
instances = {}
for workload in workloads:
    path = args.reports / f"{workload}.instances.rpt"
    lines = read_lines(path)
    if not lines or lines[0] != header:
        stop(f"{path}: unexpected header")
    sums = dict.fromkeys(sorted(groups), 0.0)
    counts = dict.fromkeys(sorted(groups), 0)
    cells = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 7 or fields[2] not in groups:
            stop(f"{path} line {number}: unparsed: {line}")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[3:])
        except ValueError:
            stop(f"{path} line {number}: unparsed: {line}")
        if min(switching, leakage) < 0 or abs(internal + switching + leakage - total) > 1e-9 * max(1.0, total) + 1e-15:
            stop(f"{path} line {number}: components do not add up: {line}")
        sums[fields[2]] += total
        counts[fields[2]] += 1
        cells.append((fields[0], fields[2], internal + switching, leakage, total))
    if counts["standard"] == 0:
        stop(f"{path}: no standard cell")
    if counts["video_flop"] == 0:
        stop(f"{path}: no video flop")
    totals[workload] = (sums, counts)
    instances[workload] = cells

# activity annotation
annotation = {}
for workload in workloads:
    path = args.reports / f"{workload}.annotation.rpt"
    counts = {}
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*(\w+)\s+(\d+)\s*", line)
        if not match:
            stop(f"{path} line {number}: unparsed: {line}")
        counts[match.group(1)] = int(match.group(2))
    if "saif" not in counts or "unannotated" not in counts:
        stop(f"{path}: no saif or unannotated count")
    annotation[workload] = 100.0 * counts["saif"] / sum(counts.values())

# cells by threshold flavour
cell_counts = {}
for number, line in enumerate(read_lines(args.reports / "cell_count.txt"), 1):
    match = re.fullmatch(r"(\w+) (\S*)", line)
    if not match:
        stop(f"cell_count.txt line {number}: unparsed: {line}")
    cell_counts[match.group(1)] = match.group(2)
try:
    standard_cells = int(cell_counts["standard_cells"])
    slvt_cells = int(cell_counts["slvt_cells"])
except (KeyError, ValueError):
    stop("cell_count.txt: no standard_cells or slvt_cells count")
if standard_cells == 0:
    stop("cell_count.txt: no standard cell")

# the ratios count the standard cells outside the video pipe
counted = {workload: sums["standard"] * 1e6 for workload, (sums, counts) in totals.items()}
full_load = counted["full_load"]
two_sinks = counted["two_sinks"]
idle = counted["idle"]
if full_load <= 0:
    stop("no standard-cell power at full load")
idle_pct = 100.0 * idle / full_load
two_sinks_pct = 100.0 * two_sinks / full_load
slvt_pct = 100.0 * slvt_cells / standard_cells

print(f"power full_load_uw {full_load:.2f}")
print(f"power two_sinks_uw {two_sinks:.2f}")
print(f"power idle_uw {idle:.2f}")
print(f"ratio idle_pct {idle_pct:.2f}")
print(f"ratio two_sinks_pct {two_sinks_pct:.2f}")
print(f"slvt_share_pct {slvt_pct:.2f}")
for workload in workloads:
    print(f"annotated_pins_pct {workload} {annotation[workload]:.2f}")

# the video pipe and the macros, which stay in total power
video_groups = ("video_flop", "video_clock_buffer", "video_repeater")
for workload in workloads:
    sums, counts = totals[workload]
    video = sum(sums[group] for group in video_groups) * 1e6
    parts = ", ".join(f"{group} {counts[group]} cells {sums[group] * 1e6:.2f} uW" for group in video_groups)
    print(f"video_pipe {workload}_uw {video:.2f} ({parts})")
for workload in workloads:
    sums, counts = totals[workload]
    print(f"macros {workload}_uw {sums['macro'] * 1e6:.2f} ({counts['macro']} macros)")
for workload in workloads:
    sums, counts = totals[workload]
    print(f"total {workload}_uw {sum(sums.values()) * 1e6:.2f}")

checks = [
    ("ratio idle_pct", idle_pct, args.idle_limit, "above"),
    ("ratio two_sinks_pct", two_sinks_pct, args.two_sinks_limit, "above"),
    ("slvt_share_pct", slvt_pct, args.slvt_limit, "above"),
]
for workload in workloads:
    checks.append((f"annotated_pins_pct {workload}", annotation[workload], args.annotation_floor, "below"))
for name, value, limit, side in checks:
    missed = value > limit if side == "above" else value < limit
    if missed:
        failures.append(f"{name} {value:.2f} {side} {limit:g}")


def write_breakdown(path):
    classes = ("clock_buffer", "clock_gate", "flop", "logic")
    cells = {}
    for number, line in enumerate(read_lines(args.reports / "cell_classes.txt"), 1):
        fields = line.split(" ")
        if len(fields) != 5 or fields[2] not in classes + ("macro",):
            stop(f"cell_classes.txt line {number}: unparsed: {line}")
        cells[fields[0]] = {"unit": fields[1], "class": fields[2], "above": fields[3]}

    # the named gate or clock port that a branch hangs from, past the register gates
    def branch(name):
        above = cells[name]["above"]
        while above in cells and not above.startswith(("u_cg_", "g_cg_")):
            above = cells[above]["above"]
        return above.split(".")[0].replace("\\", "")

    def table(stream, title, rows, columns):
        stream.write(f"{title}\n")
        stream.write("  " + f"{'':24}" + "".join(f"{column:>14}" for column in columns) + "\n")
        for name, values in rows:
            stream.write("  " + f"{name:24}" + "".join(f"{values.get(column, 0.0):14.1f}" for column in columns) + "\n")

    columns = list(classes) + ["leakage", "total"]
    with open(path, "w") as stream:
        for workload in workloads:
            units = defaultdict(lambda: defaultdict(float))
            clock = defaultdict(lambda: defaultdict(float))
            for name, group, dynamic, leakage, total in instances[workload]:
                if name not in cells:
                    stop(f"{workload}.instances.rpt: {name} not in cell_classes.txt")
                cell = cells[name]
                row = {"macro": "macros", "standard": cell["unit"]}.get(group, "video pipe")
                units[row][cell["class"]] += dynamic * 1e6
                units[row]["leakage"] += leakage * 1e6
                units[row]["total"] += total * 1e6
                if cell["class"] in ("clock_buffer", "clock_gate") and group == "standard":
                    kind = "delay" if name.startswith("delaybuf_") else "tree"
                    clock[f"{branch(name)} {kind}"]["cells"] += 1
                    clock[f"{branch(name)} {kind}"]["total"] += total * 1e6
            order = sorted((row for row in units if row not in ("video pipe", "macros")), key=lambda row: -units[row]["total"])
            standard = defaultdict(float)
            for row in order:
                for column in columns:
                    standard[column] += units[row][column]
            rows = [(row, units[row]) for row in order]
            rows += [("standard cells", standard), ("video pipe", units["video pipe"]), ("macros", units["macros"])]
            table(stream, f"breakdown {workload} uW by unit and class", rows, columns)
            rows = sorted(clock.items(), key=lambda item: -item[1]["total"])
            table(stream, f"clock cells {workload} uW by branch, outside the video pipe", rows, ["cells", "total"])


if args.breakdown:
    write_breakdown(args.breakdown)

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print("PASS power ratios and SLVT share")
