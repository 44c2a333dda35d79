"""Stream a routed DEF to GDS and merge the cell layouts into it with KLayout."""

import argparse
import os
import re
import sys

import klayout.db as db

FLAVORS = ("L", "R", "SL")
SRAM_MASTERS = ("fakeram7_64x28", "fakeram7_256x34")

# the kit ships no layout for its SRAMs, so their cells stay empty and are judged by their LEF
EMPTY_ALLOWED = re.compile(r"fakeram.*")


def kit_files(platform):
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor) for flavor in FLAVORS]
    lefs += [os.path.join(platform, "lef", "%s.lef" % master) for master in SRAM_MASTERS]
    layouts = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % flavor) for flavor in FLAVORS]
    return lefs, layouts


def read_def(path, technology, lefs):
    options = technology.load_layout_options
    config = options.lefdef_config
    # absolute LEF paths, because relative ones count from the DEF's folder and a
    # missing via LEF only warns
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(path, options)
    return layout


def merge_cell_layouts(layout, top_name, files):
    top = layout.cell(top_name)
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        cell.clear()
        cell.ghost_cell = True

    # a cell defined by an earlier file is kept, so the standard cells that a block's
    # layout carries again are not drawn twice
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in files:
        layout.read(path, options)


def empty_cells(layout, top_name):
    empty = []
    top = layout.cell(top_name)
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.ghost_cell:
            empty.append(cell.name)
    return sorted(empty)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="LEF:GDS",
                        help="a hardened block's abstract and layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    lefs, layouts = kit_files(platform)
    for block in args.block:
        lef, gds = block.split(":")
        lefs.append(lef)
        layouts.append(gds)

    layout = read_def(args.def_file, technology, lefs)
    merge_cell_layouts(layout, args.top, layouts)

    missing = [name for name in empty_cells(layout, args.top) if not EMPTY_ALLOWED.fullmatch(name)]
    for name in empty_cells(layout, args.top):
        if EMPTY_ALLOWED.fullmatch(name):
            print("gds: %s has no layout in the kit and stays empty" % name)
    if missing:
        print("gds: no layout for %s" % ", ".join(missing), file=sys.stderr)
        return 1

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(layout.cell(args.top))
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    result.write(args.out, options)
    print("gds: wrote %s with %d cells" % (args.out, result.cells()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
