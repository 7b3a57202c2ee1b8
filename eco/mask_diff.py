# =============================================================================
# mask_diff.py: layers that differ between two layouts
# =============================================================================

import os
import re
import sys

import pya

before_file = os.environ["MASK_BEFORE"]
after_file = os.environ["MASK_AFTER"]
allowed = set(os.environ.get("MASK_ALLOWED", "").split())
top_name = os.environ.get("MASK_TOP", "iecc")

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Layer names from the kit's layer properties, such as '19 / 0  M1 drawing'
names = {}
for match in re.finditer(r"<name>(\d+)\s*/\s*(\d+)\s+(\S+) drawing</name>",
                         open(os.path.join(platform, "KLayout", "asap7.lyp")).read()):
    names[(int(match.group(1)), int(match.group(2)))] = match.group(3)


def load(path):
    layout = pya.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"mask diff: no cell {top_name} in {path}")
    return layout, top


before, before_top = load(before_file)
after, after_top = load(after_file)


def layer_keys(layout):
    return {(info.layer, info.datatype) for info in layout.layer_infos()}


def region(layout, top, key):
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index))


changed = []
print(f"{'layer':>10} {'before (um2)':>14} {'after (um2)':>14} {'differs (um2)':>14}")
for key in sorted(layer_keys(before) | layer_keys(after)):
    old = region(before, before_top, key)
    new = region(after, after_top, key)
    differs = (old ^ new).merged()
    area = differs.area() * before.dbu * before.dbu
    label = names.get(key, f"{key[0]}/{key[1]}")
    if not differs.is_empty():
        changed.append(label)
        print(f"{label:>10} {old.area() * before.dbu ** 2:14.3f} {new.area() * after.dbu ** 2:14.3f} {area:14.4f}")

print(f"layers that differ: {' '.join(changed) if changed else 'none'}")
outside = [label for label in changed if label not in allowed]
if allowed and outside:
    print(f"FAIL: layers outside the patch's list differ: {' '.join(outside)}")
    sys.exit(1)
