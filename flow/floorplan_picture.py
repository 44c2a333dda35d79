"""Draw the floorplan of a top level with its partitions, SRAMs, spare clusters and pin groups as a PNG."""

import argparse
import glob
import os
import re
import statistics
import subprocess

import klayout.db as db

PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
SRAM = re.compile(r"^fakeram")
SPARE = re.compile(r"^spare_c\d+_")

# pin groups by port name, one label each
PIN_GROUPS = [
    (re.compile(r"^req_"), "request link"),
    (re.compile(r"^dfi(\d+)_"), r"DFI \1"),
    (re.compile(r"^(cpl|wba)_"), "completion and allocation"),
    (re.compile(r"^axi_"), "AXI4-Lite"),
]

# DEF orientations as KLayout rotations and mirrors
ORIENTATIONS = {
    "N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
    "FN": db.DTrans.M90, "FE": db.DTrans.M135, "FS": db.DTrans.M0, "FW": db.DTrans.M45,
}

# drawing order, bottom first
STYLES = {
    "die": "fill '#efefef' stroke '#3c3c3c' stroke-width 2",
    "logic": "fill '#f5ebc4' stroke '#8a6a12' stroke-width 1.5",
    "cells": "fill '#b4b4b4' stroke none",
    "partition 0": "fill '#d6e6f5' stroke '#2a5d8f' stroke-width 2",
    "partition 1": "fill '#d9efd2' stroke '#3a7531' stroke-width 2",
    "partition 2": "fill '#e6dcf0' stroke '#5d3f85' stroke-width 2",
    "sram": "fill '#e8811a' stroke '#86420a' stroke-width 1",
    "spares": "fill '#c2187a' stroke '#c2187a' stroke-width 1",
    "pins": "fill '#b0202a' stroke none",
    "backing": "fill '#f5ebc4' fill-opacity 0.85 stroke none",
    "names": "fill '#161616' stroke none font 'DejaVu-Sans-Bold'",
    "edges": "fill '#b0202a' stroke none font 'DejaVu-Sans-Bold'",
}

# DejaVu Sans ascent and descent in ems
ASCENT = 0.93
DESCENT = 0.24


def def_statements(path, section):
    """Yield the statements of one section of a DEF file as token lists."""
    start = re.compile(r"^\s*%s\s" % section)
    inside = False
    found = False
    tokens = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                if start.match(line):
                    inside = found = True
                continue
            if line.strip().startswith("END %s" % section):
                break
            tokens.extend(line.split())
            if tokens and tokens[-1] == ";":
                yield tokens
                tokens = []
    if not found:
        raise SystemExit("picture: no %s section in %s" % (section, path))


def def_header(path):
    """Return the database units per micron and the die box in microns."""
    if not os.path.exists(path):
        raise SystemExit("picture: %s is missing" % path)
    units = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(fields[3])
            elif fields[:1] == ["DIEAREA"] and units:
                numbers = [float(value) / units for value in fields if re.match(r"^-?\d+$", value)]
                if len(numbers) != 4:
                    raise SystemExit("picture: die area of %s is not a rectangle" % path)
                return units, db.DBox(*numbers)
            elif fields[:1] == ["COMPONENTS"]:
                break
    raise SystemExit("picture: no units or die area in %s" % path)


def def_components(path, units):
    """Return (name, master, x, y, orientation) of every placed component."""
    components = []
    for tokens in def_statements(path, "COMPONENTS"):
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                x, y = float(tokens[index + 2]) / units, float(tokens[index + 3]) / units
                components.append((tokens[1].replace("\\", ""), tokens[2], x, y, tokens[index + 5]))
                break
    return components


def def_pins(path, units):
    """Return (name, use, box) of every placed pin, the box in microns."""
    pins = []
    for tokens in def_statements(path, "PINS"):
        text = " ".join(tokens)
        use = re.search(r"\+ USE (\w+)", text)
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if not shape or not place:
            raise SystemExit("picture: pin %s of %s has no placed shape" % (tokens[1], path))
        box = db.DBox(*[float(value) / units for value in shape.groups()])
        box = db.DTrans(ORIENTATIONS[place.group(3)]) * box
        box = box.moved(float(place.group(1)) / units, float(place.group(2)) / units)
        pins.append((tokens[1], use.group(1) if use else "SIGNAL", box))
    return pins


def lef_sizes(paths):
    """Return the size of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif fields[:1] == ["SIZE"] and macro and macro not in sizes:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def placement(x, y, orientation, width, height):
    """Transformation that places a master of the given size at a DEF location."""
    rotation = db.DTrans(ORIENTATIONS[orientation])
    corner = (rotation * db.DBox(0, 0, width, height)).p1
    return db.DTrans(x - corner.x, y - corner.y) * rotation


def pin_edge(box, die):
    distances = {
        "west": box.center().x - die.left, "east": die.right - box.center().x,
        "south": box.center().y - die.bottom, "north": die.top - box.center().y,
    }
    return min(distances, key=distances.get)


def pin_label(name):
    for pattern, label in PIN_GROUPS:
        match = pattern.match(name)
        if match:
            return match.expand(label)
    return None


class Picture:
    def __init__(self, canvas, width, font_size, magick):
        self.canvas = canvas
        self.scale = width / canvas.width()
        self.width = width
        self.height = int(round(canvas.height() * self.scale))
        self.font_size = font_size
        self.magick = magick
        self.layers = {name: [] for name in STYLES}
        self.labels = []
        self.obstacles = []

    def x(self, value):
        return (value - self.canvas.left) * self.scale

    def y(self, value):
        return (self.canvas.top - value) * self.scale

    def box(self, layer, box):
        self.layers[layer].append("rectangle %.2f,%.2f %.2f,%.2f" % (
            self.x(box.left), self.y(box.top), self.x(box.right), self.y(box.bottom)))

    def outline(self, layer, box, name):
        self.box(layer, box)
        self.obstacles.append((name, box, "outline"))

    def solid(self, layer, box, name):
        self.box(layer, box)
        self.obstacles.append((name, box, "solid"))

    def text_width(self, string, font):
        result = subprocess.run(
            [self.magick, "-font", font, "-pointsize", str(self.font_size), "label:" + string, "-format", "%w", "info:"],
            check=True, capture_output=True, text=True)
        return float(result.stdout) / self.scale

    def text(self, layer, string, center, vertical=False, backing=False, within=None):
        font = re.search(r"font '([^']+)'", STYLES[layer]).group(1)
        length = self.text_width(string, font)
        thickness = (ASCENT + DESCENT) * self.font_size / self.scale
        pad = 0.15 * self.font_size / self.scale
        half_x, half_y = (thickness / 2, length / 2) if vertical else (length / 2, thickness / 2)
        extent = db.DBox(center.x - half_x, center.y - half_y, center.x + half_x, center.y + half_y).enlarged(pad)

        # slide a label that runs off the canvas back onto it
        if within:
            shift_x = max(0, within.left - extent.left) - max(0, extent.right - within.right)
            shift_y = max(0, within.bottom - extent.bottom) - max(0, extent.top - within.top)
            extent = extent.moved(shift_x, shift_y)

        if backing:
            self.box("backing", extent)
        baseline = (ASCENT - DESCENT) / 2 * self.font_size
        middle = extent.center()
        self.layers[layer].append(
            "push graphic-context translate %.2f,%.2f rotate %d text-anchor middle text 0,%.2f '%s' pop graphic-context"
            % (self.x(middle.x), self.y(middle.y), -90 if vertical else 0, baseline, string))
        self.labels.append((string, extent))

    def check(self):
        """Stop when a label touches another label, an outline's edge or a filled shape."""
        faults = []
        for index, (string, box) in enumerate(self.labels):
            for other, other_box in self.labels[index + 1:]:
                if box.overlaps(other_box):
                    faults.append("'%s' overlaps '%s'" % (string, other))
            for name, obstacle, kind in self.obstacles:
                if not box.overlaps(obstacle):
                    continue
                if kind == "outline" and obstacle.contains(box.p1) and obstacle.contains(box.p2):
                    continue
                faults.append("'%s' covers %s" % (string, name))
        if faults:
            shown = "; ".join(faults[:8]) + ("; and %d more" % (len(faults) - 8) if len(faults) > 8 else "")
            raise SystemExit("picture: labels collide: " + shown)

    def render(self, path, comment):
        lines = ["viewbox 0 0 %d %d" % (self.width, self.height), "fill white rectangle 0,0 %d,%d" % (self.width, self.height)]
        lines.append("font-size %s" % self.font_size)
        for name, style in STYLES.items():
            lines.append("push graphic-context %s" % style)
            lines.extend(self.layers[name])
            lines.append("pop graphic-context")
        subprocess.run(
            [self.magick, "mvg:-", "-alpha", "off", "-depth", "8", "-define", "png:exclude-chunks=date,time", "-set", "comment", comment, path],
            input="\n".join(lines) + "\n", text=True, check=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="level folder of the top, with layout/final.def")
    parser.add_argument("--blocks", required=True, help="folder that holds a level folder for every partition")
    parser.add_argument("--platform", help="ASAP7 platform folder, by default from PLATFORM_DIR or FLOW_HOME")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--font-size", type=float, default=15, help="label size in pixels")
    parser.add_argument("--magick", default="magick")
    parser.add_argument("png")
    arguments = parser.parse_args()

    platform = arguments.platform or os.environ.get("PLATFORM_DIR")
    if not platform and os.environ.get("FLOW_HOME"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    if not platform:
        raise SystemExit("picture: give --platform, PLATFORM_DIR or FLOW_HOME")
    kit_sizes = lef_sizes(sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))))
    if not kit_sizes:
        raise SystemExit("picture: no LEF macros under %s/lef" % platform)

    top_def = os.path.join(arguments.top, "layout", "final.def")
    units, die = def_header(top_def)
    components = def_components(top_def, units)
    pins = [pin for pin in def_pins(top_def, units) if pin[1] == "SIGNAL"]

    # partitions are the components whose master has a level folder of its own
    partitions = []
    for name, master, x, y, orientation in components:
        abstract = os.path.join(arguments.blocks, master, "abstract", master + ".lef")
        if os.path.exists(abstract):
            width, height = lef_sizes([abstract])[master]
            transformation = placement(x, y, orientation, width, height)
            partitions.append((name, master, transformation, transformation * db.DBox(0, 0, width, height)))
    if not partitions:
        raise SystemExit("picture: no component of %s has an abstract under %s" % (top_def, arguments.blocks))
    partition_names = {partition[0] for partition in partitions}

    # room outside the die for pin ticks and edge labels, in pixels and then in microns
    tick_pixels = 6
    margin_pixels = tick_pixels + 2 + 1.5 * arguments.font_size
    margin = margin_pixels * die.width() / (arguments.width - 2 * margin_pixels)
    picture = Picture(die.enlarged(margin), arguments.width, arguments.font_size, arguments.magick)
    tick = tick_pixels / picture.scale
    picture.outline("die", die, "the die")

    # top cells; spares of the ECO reserve are drawn apart, over the partitions
    flops = []
    spares = []
    for name, master, x, y, orientation in components:
        if name in partition_names or PHYSICAL_ONLY.match(master):
            continue
        if master not in kit_sizes:
            raise SystemExit("picture: no LEF size for %s (%s)" % (master, name))
        width, height = kit_sizes[master]
        box = placement(x, y, orientation, width, height) * db.DBox(0, 0, width, height)
        if SPARE.match(name):
            spares.append(box)
            continue
        picture.box("cells", box)
        if SEQUENTIAL.match(master):
            flops.append(box)

    # partitions and their SRAMs
    block_components = {}
    srams = 0
    for name, master, transformation, outline in partitions:
        if master not in block_components:
            block_def = os.path.join(arguments.blocks, master, "layout", "final.def")
            block_units, _ = def_header(block_def)
            block_components[master] = def_components(block_def, block_units)
        picture.outline("partition %d" % (list(block_components).index(master) % 3), outline, name)
        for macro, macro_master, x, y, orientation in block_components[master]:
            if SPARE.match(macro) and macro_master in kit_sizes:
                width, height = kit_sizes[macro_master]
                spares.append(transformation * (placement(x, y, orientation, width, height) * db.DBox(0, 0, width, height)))
                continue
            if not SRAM.match(macro_master):
                continue
            width, height = kit_sizes[macro_master]
            box = placement(x, y, orientation, width, height) * db.DBox(0, 0, width, height)
            picture.solid("sram", transformation * box, "%s/%s" % (name, macro))
            srams += 1
    if srams == 0:
        raise SystemExit("picture: no SRAM found in the partitions")
    for box in spares:
        picture.box("spares", box)

    # the top logic area is the extent of the top's own registers
    logic = db.DBox()
    for box in flops:
        logic += box
    if logic.empty():
        raise SystemExit("picture: the top has no registers")
    picture.outline("logic", logic, "the top logic area")

    # pin ticks outside the die
    groups = {}
    for name, use, box in pins:
        edge = pin_edge(box, die)
        center = box.center()
        half = max(box.width(), box.height(), 1 / picture.scale) / 2
        if edge in ("west", "east"):
            outer = die.left - tick if edge == "west" else die.right + tick
            mark = db.DBox(min(outer, center.x), center.y - half, max(outer, center.x), center.y + half)
        else:
            outer = die.bottom - tick if edge == "south" else die.top + tick
            mark = db.DBox(center.x - half, min(outer, center.y), center.x + half, max(outer, center.y))
        picture.solid("pins", mark, name)
        label = pin_label(name)
        if label:
            groups.setdefault((edge, label), []).append(center)
    if not groups:
        raise SystemExit("picture: no pin belongs to a labelled group")

    # labels
    for name, master, transformation, outline in partitions:
        picture.text("names", name, outline.center())
    picture.text("names", "top logic", logic.center(), backing=True)

    offset = (tick_pixels + 1 + 0.75 * arguments.font_size) / picture.scale
    for (edge, label), points in sorted(groups.items()):
        along = statistics.median(point.x if edge in ("north", "south") else point.y for point in points)
        center = {
            "north": db.DPoint(along, die.top + offset), "south": db.DPoint(along, die.bottom - offset),
            "west": db.DPoint(die.left - offset, along), "east": db.DPoint(die.right + offset, along),
        }[edge]
        picture.text("edges", label, center, vertical=edge in ("west", "east"), within=picture.canvas)

    picture.check()
    picture.render(arguments.png, "generated by flow/floorplan_picture.py from " + top_def)


if __name__ == "__main__":
    main()
