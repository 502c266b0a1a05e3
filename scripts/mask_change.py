#!/usr/bin/env python3
# ============================================================================
# mask_change.py : masks that differ between two layouts
# ============================================================================
# Reports the masks that differ between two GDS files of the same top cell.
# Shapes inside library cells are left out and the cells are counted as
# placements instead, so that a layer counts as changed where wiring or vias
# differ.

import argparse
import fnmatch
import re
import sys

import klayout.db as kdb

LIBRARY_CELLS = "*_ASAP7_75t_*"
MACRO_CELLS = "fakeram7_*"


def layer_names(lyt_path):
    text = open(lyt_path).read()
    names = {}
    for match in re.finditer(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text):
        names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
    if not names:
        raise SystemExit(f"mask_change: no layer map in {lyt_path}")
    return names


def placements(layout):
    top = layout.top_cell()
    found = []
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if fnmatch.fnmatchcase(name, LIBRARY_CELLS) or fnmatch.fnmatchcase(name, MACRO_CELLS):
            found.append((name, str(inst.trans)))
    return sorted(found)


def wiring(layout, layer_index):
    shapes = layout.top_cell().begin_shapes_rec(layer_index)
    shapes.unselect_cells(LIBRARY_CELLS)
    shapes.unselect_cells(MACRO_CELLS)
    return kdb.Region(shapes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lyt", required=True, help="technology file holding the layer map")
    args = parser.parse_args()

    names = layer_names(args.lyt)
    before = kdb.Layout()
    before.read(args.before)
    after = kdb.Layout()
    after.read(args.after)
    if before.top_cell().name != after.top_cell().name:
        raise SystemExit("mask_change: the layouts have different top cells")

    cells_before = placements(before)
    cells_after = placements(after)
    moved = len(set(cells_before) ^ set(cells_after))
    print(f"library and macro cells: {len(cells_before)} before, {len(cells_after)} after, "
          f"{moved} placements differ")

    layers = {}
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = 1
    changed = []
    print(f"{'layer':<10} {'gds':>7} {'shapes before':>14} {'shapes after':>13} {'changed um2':>12}")
    for key in sorted(layers):
        index_before = before.find_layer(kdb.LayerInfo(*key))
        index_after = after.find_layer(kdb.LayerInfo(*key))
        region_before = wiring(before, index_before) if index_before is not None else kdb.Region()
        region_after = wiring(after, index_after) if index_after is not None else kdb.Region()
        difference = region_before ^ region_after
        area = difference.area() * before.dbu * before.dbu
        name = names.get(key, f"{key[0]}/{key[1]}")
        print(f"{name:<10} {key[0]:>4}/{key[1]:<2} {region_before.count():>14} {region_after.count():>13} {area:>12.4f}")
        if not difference.is_empty():
            changed.append(name)

    print(f"changed masks: {', '.join(changed) if changed else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
