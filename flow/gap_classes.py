#!/usr/bin/env python3
# =============================================================================
# gap_classes.py: failing paths of the gap record by class
# =============================================================================
"""Sorts the failing paths that flow/gap.tcl wrote into classes and prints a
table per check, with the hold buffers found on failing setup paths."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

CLASSES = ["input ports", "output ports", "macro to flop", "flop to macro",
           "flop to flop within a unit", "flop to flop between units"]


def load_paths(path):
    text = path.read_text()
    if not text.strip():
        return []
    try:
        return json.loads(text)["checks"]
    except (json.JSONDecodeError, KeyError) as error:
        sys.exit(f"FAIL: {path} is not a report of paths ({error})")


def is_macro(point):
    return point["cell"].startswith("fakeregfile")


def unit(point):
    name = point["instance"]
    return name.split("/", 1)[0] if "/" in name else "top"


def classify(path):
    points = path["source_path"]
    start, end = points[0], points[-1]
    start_port = start["instance"] == ""
    launch = start
    if start_port:
        return "input ports", start, end
    if end["instance"] == "":
        return "output ports", launch, end
    if is_macro(launch):
        return "macro to flop", launch, end
    if is_macro(end):
        return "flop to macro", launch, end
    if unit(launch) == unit(end):
        return "flop to flop within a unit", launch, end
    return "flop to flop between units", launch, end


def hold_delay(path, hold_buffers):
    """Delay, in ps, of the hold buffers that a path passes, and their count."""
    total, count, entry = 0.0, 0, {}
    for point in path["source_path"]:
        name = point["instance"]
        if name not in hold_buffers:
            continue
        pin = point["pin"].rsplit("/", 1)[-1]
        if pin == "A":
            entry[name] = point["arrival"]
        elif name in entry:
            total += (point["arrival"] - entry.pop(name)) * 1e12
            count += 1
    return total, count


def composition(path):
    """Stages, wire share of the data delay and Vt counts of a path's cells."""
    points = path["source_path"]
    wire = cell = 0.0
    stages = 0
    flavors = defaultdict(int)
    for previous, point in zip(points, points[1:]):
        step = (point["arrival"] - previous["arrival"]) * 1e12
        if point["instance"] and point["instance"] == previous["instance"]:
            cell += step
            stages += 1
            flavor = point["cell"].rsplit("_", 1)[-1]
            flavors[flavor] += 1
        else:
            wire += step
    return stages, wire / max(wire + cell, 1e-9), flavors


def summarize(paths, hold_buffers):
    rows = defaultdict(lambda: {"count": 0, "total": 0.0, "worst": None, "held": 0, "hold_ps": 0.0,
                                "stages": [], "wire": [], "flavors": defaultdict(int), "pairs": defaultdict(int)})
    for path in paths:
        slack = path["slack"] * 1e12
        name, start, end = classify(path)
        row = rows[name]
        row["count"] += 1
        row["total"] += slack
        if row["worst"] is None or slack < row["worst"][0]:
            row["worst"] = (slack, path["startpoint"], path["endpoint"])
        delay, count = hold_delay(path, hold_buffers)
        if count:
            row["held"] += 1
            row["hold_ps"] += delay
        stages, wire, flavors = composition(path)
        row["stages"].append(stages)
        row["wire"].append(wire)
        for flavor, number in flavors.items():
            row["flavors"][flavor] += number
        row["pairs"][f"{unit(start)} -> {unit(end)}"] += 1
    return rows


def print_makeup(rows):
    print(f"{'class':<28} {'stages (median)':>16} {'wire share':>11} {'cells R/L/SL':>14}  unit pairs")
    for name in CLASSES:
        row = rows.get(name)
        if not row:
            continue
        stages = sorted(row["stages"])[len(row["stages"]) // 2]
        wire = sum(row["wire"]) / len(row["wire"])
        flavors = row["flavors"]
        total = max(sum(flavors.values()), 1)
        mix = "/".join(f"{100 * flavors.get(tag, 0) / total:.0f}" for tag in ("R", "L", "SL"))
        pairs = ", ".join(f"{pair} {count}" for pair, count in
                          sorted(row["pairs"].items(), key=lambda item: -item[1])[:4])
        print(f"{name:<28} {stages:>16} {wire:>10.0%} {mix:>14}  {pairs}")


def print_table(title, rows):
    print(f"\n{title}")
    print(f"{'class':<28} {'ends':>6} {'total (ps)':>11} {'worst (ps)':>11} {'with hold buffers':>18}  worst path")
    count = 0
    for name in CLASSES:
        row = rows.get(name)
        if not row:
            print(f"{name:<28} {0:>6} {0.0:>11.1f} {'':>11} {'':>18}")
            continue
        count += row["count"]
        slack, start, end = row["worst"]
        held = f"{row['held']} ({row['hold_ps']:.0f} ps)"
        print(f"{name:<28} {row['count']:>6} {row['total']:>11.1f} {slack:>11.1f} {held:>18}  {start} -> {end}")
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--setup-margin", type=float, required=True, help="setup margin in ps that gap.tcl kept")
    parser.add_argument("--hold-margin", type=float, required=True, help="hold margin in ps that gap.tcl kept")
    arguments = parser.parse_args()
    folder = arguments.folder

    # Hold buffers of the timing ECO are named holdN in the layout.
    if not arguments.def_file.exists():
        sys.exit(f"FAIL: {arguments.def_file} is missing")
    hold_buffers = set(re.findall(r"^\s*- (hold[0-9]+) ", arguments.def_file.read_text(), re.M))
    print(f"hold buffers in the layout: {len(hold_buffers)}")

    for check in ("setup", "hold"):
        for mode in ("func_hi", "func_lo", "scan_shift"):
            report = folder / f"{check}_{mode}.json"
            if not report.exists():
                sys.exit(f"FAIL: {report} is missing")
            paths = load_paths(report)
            corner = "SS" if check == "setup" else "FF"
            failing = [path for path in paths if path["slack"] < 0]
            margin = arguments.setup_margin if check == "setup" else arguments.hold_margin
            for title, chosen in ((f"{len(failing)} failing ends", failing),
                                  (f"{len(paths)} ends under {margin:g} ps", paths)):
                rows = summarize(chosen, hold_buffers)
                counted = print_table(f"{check} {mode.upper()} {corner}: {title}", rows)
                if counted != len(chosen):
                    sys.exit(f"FAIL: {report}: {len(chosen) - counted} paths fell in no class")
                if chosen:
                    print_makeup(rows)

    print("\nnamed paths, FUNC_HI SS setup")
    for report in sorted(folder.glob("named_*.json")):
        paths = load_paths(report)
        if not paths:
            sys.exit(f"FAIL: {report} holds no path")
        path = paths[0]
        delay, count = hold_delay(path, hold_buffers)
        print(f"{report.stem[6:]:<20} {path['slack'] * 1e12:>8.1f} ps  {path['startpoint']} -> {path['endpoint']}"
              f"  ({count} hold buffers, {delay:.0f} ps)")


if __name__ == "__main__":
    main()
