"""List the mask layers in which each level's GDS differs from the one it was changed from."""

import argparse
import collections
import sys

import klayout.db as db

# ASAP7's GDS layer numbers by mask; the wire and via layers are the ones a metal-only change may touch
LAYERS = {
    1: "well", 2: "fin", 3: "substrate", 7: "gate", 8: "dummy gate", 10: "gate cut", 11: "active",
    12: "N select", 13: "P select", 16: "LIG", 17: "LISD", 18: "V0", 19: "M1", 20: "M2", 21: "V1",
    25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5", 55: "V5", 60: "M6", 65: "V6",
    70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9", 88: "SDT", 97: "SLVT", 98: "LVT",
    99: "SRAM rule", 100: "boundary", 101: "text", 110: "SRAM threshold", 235: "die area",
}
WIRES = {19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}


def layer_name(number, datatype):
    return "%s (%d/%d)" % (LAYERS.get(number, "unknown"), number, datatype)


def cell_contents(layout, cell):
    """Each layer's shapes of one cell, and its placements of other cells, as comparable strings."""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        texts = sorted(str(shape) for shape in cell.shapes(index).each())
        if texts:
            shapes[(info.layer, info.datatype)] = texts
    placements = sorted("%s %s" % (layout.cell(instance.cell_index).name, instance.dcplx_trans)
                        for instance in cell.each_inst())
    return shapes, placements


def layers_below(layout, cell, cache):
    """Every layer that a cell and the cells under it draw on."""
    if cell.cell_index() in cache:
        return cache[cell.cell_index()]
    found = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    for child in cell.each_child_cell():
        found |= layers_below(layout, layout.cell(child), cache)
    cache[cell.cell_index()] = found
    return found


def mask_difference(before, after, key):
    """Polygons and area of the layer's merged shapes, all cells flattened, that differ: the mask itself."""
    regions = []
    for layout in (before, after):
        index = layout.find_layer(*key)
        top = layout.top_cell()
        regions.append(db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region())
    difference = regions[0] ^ regions[1]
    return difference.count(), difference.area() * before.dbu * before.dbu


def compare(before_path, after_path):
    """Layers that differ, each with the cells where it does and the shapes removed and added."""
    before = db.Layout()
    before.read(before_path)
    after = db.Layout()
    after.read(after_path)
    differences = collections.defaultdict(lambda: {"cells": set(), "removed": 0, "added": 0, "placements": 0})
    caches = ({}, {})
    names = {cell.name for cell in before.each_cell()} | {cell.name for cell in after.each_cell()}
    for name in sorted(names):
        old = before.cell(name)
        new = after.cell(name)
        if old is None or new is None:
            present, layout, cache = (new, after, caches[1]) if old is None else (old, before, caches[0])
            for key in layers_below(layout, present, cache):
                differences[key]["cells"].add(name)
            continue
        old_shapes, old_placements = cell_contents(before, old)
        new_shapes, new_placements = cell_contents(after, new)
        for key in set(old_shapes) | set(new_shapes):
            removed = collections.Counter(old_shapes.get(key, [])) - collections.Counter(new_shapes.get(key, []))
            added = collections.Counter(new_shapes.get(key, [])) - collections.Counter(old_shapes.get(key, []))
            if removed or added:
                differences[key]["cells"].add(name)
                differences[key]["removed"] += sum(removed.values())
                differences[key]["added"] += sum(added.values())
        # a placement that changes moves every layer of the placed cell
        if old_placements != new_placements:
            changed = collections.Counter(old_placements) - collections.Counter(new_placements)
            changed += collections.Counter(new_placements) - collections.Counter(old_placements)
            for placement, count in changed.items():
                child = after.cell(placement.split(" ", 1)[0]) or before.cell(placement.split(" ", 1)[0])
                layout, cache = (after, caches[1]) if after.cell(child.name) else (before, caches[0])
                for key in layers_below(layout, child, cache):
                    differences[key]["cells"].add(name)
                    differences[key]["placements"] += count
    # a base layer that differs fails as it is, so only wire and via layers are merged and compared
    for key, entry in differences.items():
        entry["mask"] = mask_difference(before, after, key) if key[0] in WIRES else None
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=BEFORE.gds:AFTER.gds")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = []
    failures = 0
    for entry in arguments.level:
        name, _, paths = entry.partition("=")
        before_path, _, after_path = paths.partition(":")
        try:
            differences = compare(before_path, after_path)
        except (OSError, RuntimeError) as error:
            lines.append("FAIL %s: the layouts cannot be compared (%s)" % (name, error))
            failures += 1
            continue
        if not differences:
            lines.append("%s: no layer differs between %s and %s" % (name, before_path, after_path))
        for key in sorted(differences, key=lambda item: (item not in WIRES, item)):
            entry = differences[key]
            kind = "wire or via" if key[0] in WIRES else "base"
            verdict = "" if key[0] in WIRES else "FAIL "
            failures += key[0] not in WIRES
            cells = sorted(entry["cells"])
            if entry["mask"] is None:
                mask = "its mask was not merged"
            else:
                polygons, area = entry["mask"]
                mask = "its mask differs in %d polygons (%.3f um2)" % (polygons, area) if polygons else \
                    "its mask, all shapes merged, is the same"
            lines.append("%s%s: %s differs (%s layer), %d shapes removed and %d added, %d placements of cells "
                         "that draw on it removed or added, in %s; %s" % (
                verdict, name, layer_name(*key), kind, entry["removed"], entry["added"], entry["placements"],
                ", ".join(cells[:4]) + (" and %d more cells" % (len(cells) - 4) if len(cells) > 4 else ""), mask))
    lines.append("mask_list: %d base layers differ" % failures)
    with open(arguments.out, "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
