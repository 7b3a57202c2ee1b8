#!/usr/bin/env python3
# =============================================================================
# splice_def.py: routed patch nets into the patched layout
# =============================================================================

import argparse
import re
import sys


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def net_name(line):
    match = re.match(r"\s*- (\S+)", line)
    return match.group(1).replace("\\", "") if match else None


def net_blocks(lines, wanted):
    """Text of each wanted net in the NETS section, from its '-' line to its ';'."""
    blocks = {}
    inside = False
    current = None
    for line in lines:
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        name = net_name(line)
        if name is not None:
            current = name if name in wanted else None
            if current is not None:
                blocks[current] = []
        if current is not None:
            blocks[current].append(line)
            if line.rstrip().endswith(";"):
                current = None
    return blocks


def via_names(lines):
    names = {}
    inside = False
    for line in lines:
        if line.startswith("VIAS "):
            inside = True
            continue
        if line.startswith("END VIAS"):
            break
        match = re.match(r"\s*- (\S+)", line)
        if inside and match:
            names[match.group(1)] = line
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="DEF with the patch connected and its nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="list of the patched nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = set(read_lines(args.nets)) - {""}
    patched = read_lines(args.patched)
    routed = read_lines(args.routed)

    new_blocks = net_blocks(routed, wanted)
    missing = wanted - set(new_blocks)
    if missing:
        sys.exit(f"splice: {len(missing)} patched nets missing from {args.routed}: {sorted(missing)[:5]}")

    # Generated vias would need their definitions carried over; the patch uses
    # the technology's vias alone.
    known_vias = via_names(patched)
    for name, block in new_blocks.items():
        for line in block:
            for via in re.findall(r"\) (\S+)\s*;?\s*$", line):
                if via in ("RECT",) or via.startswith("("):
                    continue
                if via in known_vias or re.fullmatch(r"VIA\d+", via):
                    continue
                sys.exit(f"splice: net {name} uses via {via}, which the patched layout does not define")

    old_blocks = net_blocks(patched, wanted)
    output = []
    inside = False
    skipping = False
    replaced = 0
    for line in patched:
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        if inside:
            name = net_name(line)
            if name is not None and name in wanted:
                old_pins = " ".join(old_blocks[name]).split("+")[0].split()
                new_pins = " ".join(new_blocks[name]).split("+")[0].split()
                if sorted(old_pins) != sorted(new_pins):
                    sys.exit(f"splice: net {name} has other pins in the routing session")
                output.extend(new_blocks[name])
                replaced += 1
                skipping = not line.rstrip().endswith(";")
                continue
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
        output.append(line)

    if replaced != len(wanted):
        sys.exit(f"splice: replaced {replaced} of {len(wanted)} nets")
    with open(args.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"splice: {replaced} nets routed into {args.out}")


if __name__ == "__main__":
    main()
