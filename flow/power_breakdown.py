#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py: sign-off power summed by unit and kind
# =============================================================================

import argparse
import collections
import json
import os
import re
import sys

KINDS = ["flip-flops", "clock gates", "clock tree", "hold buffers", "other logic", "macros"]
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_MUX = re.compile(r"^u_clk_ctrl/u_(gate|hclk_or|ctl_or)[a-z_]*/")


def kind_of(instance, cell):
    if cell.startswith("fakeregfile"):
        return "macros"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"^(S?DFF|DFF|SDF|DHL|DLL)", cell):
        return "flip-flops"
    if instance.startswith("clkbuf_") or "_delay_buffer_" in instance or CLOCK_MUX.match(instance):
        return "clock tree"
    if instance.startswith("hold"):
        return "hold buffers"
    return "other logic"


def unit_of(instance):
    if "/" in instance:
        return instance.split("/")[0]
    return "top level"


def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}:{number}: {len(fields)} fields, 6 expected")
            try:
                power = [float(value) for value in fields[2:]]
            except ValueError:
                sys.exit(f"{path}:{number}: unparsed power figure")
            rows.append((fields[0], fields[1], power))
    if not rows:
        sys.exit(f"{path}: no instances")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="output folder of a sign-off run with the power check")
    arguments = parser.parse_args()

    # Totals of the power check
    report = os.path.join(arguments.run, "report.json")
    try:
        figures = json.load(open(report))["figures"]
        block_mw = float(figures["power_mw"])
        macros_mw = float(figures["macro_power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"{report}: no power figures ({error})")

    by_kind = collections.defaultdict(float)
    count_kind = collections.Counter()
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    count_unit = collections.defaultdict(collections.Counter)
    for instance, cell, power in read_table(os.path.join(arguments.run, "power", "instances.tsv")):
        if PHYSICAL.match(cell):
            continue
        kind = kind_of(instance, cell)
        unit = unit_of(instance)
        milliwatts = power[3] * 1e3
        by_kind[kind] += milliwatts
        count_kind[kind] += 1
        by_unit[unit][kind] += milliwatts
        count_unit[unit][kind] += 1

    # The table must add up to the check's own totals.
    outside = sum(by_kind[kind] for kind in KINDS if kind != "macros")
    if abs(outside - (block_mw - macros_mw)) > 0.01:
        sys.exit(f"instances sum to {outside:.3f} mW outside the macros, the check gives {block_mw - macros_mw:.3f}")

    # Kinds
    print(f"{'kind':<16} {'cells':>7} {'mW':>8}")
    for kind in KINDS:
        print(f"{kind:<16} {count_kind[kind]:>7} {by_kind[kind]:>8.2f}")
    print(f"{'macros, fixed':<16} {'':>7} {macros_mw - by_kind['macros']:>8.2f}")
    print(f"{'outside macros':<16} {'':>7} {outside:>8.2f}")
    print(f"{'block':<16} {'':>7} {block_mw:>8.2f}")
    print()

    # Units
    print(f"{'unit':<14} {'flops':>6} {'gates':>6} " + " ".join(f"{kind:>12}" for kind in KINDS) + f" {'all':>8}")
    for unit in sorted(by_unit, key=lambda name: -sum(by_unit[name].values())):
        figures = " ".join(f"{by_unit[unit][kind]:>12.3f}" for kind in KINDS)
        print(f"{unit:<14} {count_unit[unit]['flip-flops']:>6} {count_unit[unit]['clock gates']:>6} "
              f"{figures} {sum(by_unit[unit].values()):>8.3f}")


if __name__ == "__main__":
    main()
