#!/usr/bin/env python3
"""Hold the newest layout of each level to the design targets that sign-off does not measure."""

import argparse
import collections
import csv
import glob
import json
import math
import os
import re
import subprocess
import sys
import tomllib

import numpy

import check_floorplan

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("sch_channel", "sch_ingress", "sch_top")
PARTITIONS = ("sch_channel", "sch_ingress")
CHECKS = ("slvt", "floorplan", "tracks", "ir", "eco", "reserve")
REVISIONS = ("850", "880", "refresh", "spares", "power", "metal", "fixes", "fixes_850")

SLVT_SHARE_MAX = 35.0
ECO_CHANGE_MAX_PCT = 3.0
RAIL_IR_DROP_PCT = 3.0
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# flops, latches and clock gates of the kit, which the revision keeps as frozen
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
# spares are spare_c<cluster>_<kind>_<copy>, and the tie cells take the kind tie
SPARE_NAME = re.compile(r"^spare_c(\d+)_([^_]+)_(\d+)$")
SCAN_NET = re.compile(r"^scan_(en|in|out)\b")

# the newest of these files is read, so that a later stage left from an older run is not
PLACED_STAGES = ("3_place", "4_cts", "5_1_global_route", "5_route", "final")
ROUTED_STAGES = ("5_route", "final")


class Check:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def expect(self, condition, message, failure=None):
        if condition:
            self.passes += 1
            print("PASS " + message)
        else:
            self.failures += 1
            print("FAIL " + (failure or message))
        return condition


def relative(path):
    return os.path.relpath(path, ROOT)


def newest(build, level, stages):
    paths = [os.path.join(build, level, "layout", stage + ".def") for stage in stages]
    paths = [path for path in paths if os.path.isfile(path)]
    return max(paths, key=os.path.getmtime) if paths else None


def def_sections(path, names):
    """The statements of the named DEF sections, each as a list of tokens, and the header lines."""
    sections = {name: [] for name in names}
    header = []
    current = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in sections:
                    current = words[0]
                    continue
                header.append(line)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                statement = []
                continue
            for word in words:
                if word == ";":
                    sections[current].append(statement)
                    statement = []
                else:
                    statement.append(word)
    return sections, header


def check_slvt(check, level, path):
    sections, _ = def_sections(path, ["COMPONENTS"])
    if not sections["COMPONENTS"]:
        check.expect(False, "%s: no components in %s" % (level, relative(path)))
        return
    cells = 0
    slvt = 0
    for statement in sections["COMPONENTS"]:
        if len(statement) < 3 or statement[0] != "-":
            continue
        master = statement[2]
        match = re.search(r"_ASAP7_75t_(\w+)$", master)
        if not match or PHYSICAL_ONLY.match(master):
            continue
        cells += 1
        slvt += match.group(1) == "SL"
    share = 100.0 * slvt / cells if cells else 100.0
    check.expect(cells > 0 and share <= SLVT_SHARE_MAX, "%s: SLVT %d of %d cells (%.1f%%), at most %.0f%%, in %s"
                 % (level, slvt, cells, share, SLVT_SHARE_MAX, relative(path)))


def placed_components(path):
    """Name to (master, x, y, orientation) for every component of a DEF."""
    sections, _ = def_sections(path, ["COMPONENTS"])
    components = {}
    for statement in sections["COMPONENTS"]:
        if len(statement) < 3 or statement[0] != "-":
            continue
        place = None
        for index, word in enumerate(statement):
            if word in ("PLACED", "FIXED") and index + 5 < len(statement):
                place = (statement[index + 2], statement[index + 3], statement[index + 5])
        components[statement[1]] = (statement[2], place)
    return components


def check_eco(check, level, start_path, eco_path):
    start = placed_components(start_path)
    end = placed_components(eco_path)
    if not start or not end:
        check.expect(False, "%s: no components in %s or %s" % (level, relative(start_path), relative(eco_path)))
        return
    logic = {name for name, (master, _) in start.items() if not PHYSICAL_ONLY.match(master)}
    added = [name for name, (master, _) in end.items() if name not in start and not PHYSICAL_ONLY.match(master)]
    removed = [name for name in logic if name not in end]
    resized = [name for name in logic if name in end and end[name][0] != start[name][0]]
    changed = len(added) + len(removed) + len(resized)
    share = 100.0 * changed / len(logic)
    check.expect(share <= ECO_CHANGE_MAX_PCT,
                 "%s: %d of %d instances changed (%d added, %d removed, %d resized, %.2f%%), at most %.0f%%"
                 % (level, changed, len(logic), len(added), len(removed), len(resized), share, ECO_CHANGE_MAX_PCT))

    def frozen_master(name):
        return any(REGISTER.match(components[name][0]) or not components[name][0].endswith(
            ("_L", "_R", "_SL")) for components in (start, end) if name in components)

    registers = sorted(name for name in added + removed + resized if frozen_master(name))
    check.expect(not registers, "%s: no register, clock gate, macro or partition added, removed or resized"
                 % level, "%s: %d registers or other frozen cells changed (first %s)"
                 % (level, len(registers), ", ".join(registers[:3])))
    fixed = sorted(name for name in logic if name in end and not start[name][0].endswith(("_L", "_R", "_SL"))
                   and end[name][1] != start[name][1])
    check.expect(not fixed, "%s: every macro and partition where the floorplan put it" % level,
                 "%s: %d macros or partitions moved (first %s)" % (level, len(fixed), ", ".join(fixed[:3])))


def lef_layer_widths(path):
    widths = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1])
            elif words[:1] == ["END"]:
                layer = None
    return widths


def lef_vias(path):
    """Via name to [(layer, x0, y0, x1, y1)] in microns, from the fixed vias of a LEF."""
    vias = {}
    via = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "VIA":
                via = words[1]
                vias[via] = []
            elif via and words[:1] == ["LAYER"]:
                layer = words[1]
            elif via and words[:1] == ["RECT"]:
                vias[via].append((layer, *[float(value) for value in words[1:5]]))
            elif via and words[:2] == ["END", via]:
                via = None
    return vias


def def_vias(statements, units):
    """Via name to its shapes, from the VIAS section, both as rectangles and as generated arrays."""
    vias = {}
    for statement in statements:
        if not statement or statement[0] != "-":
            continue
        name = statement[1]
        text = " ".join(statement[2:])
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            shapes.append((layer, int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units))
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if layers:
            cut = [int(v) for v in re.search(r"\+ CUTSIZE (\d+) (\d+)", text).groups()]
            spacing = [int(v) for v in re.search(r"\+ CUTSPACING (\d+) (\d+)", text).groups()]
            enclosure = [int(v) for v in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text).groups()]
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            width = columns * cut[0] + (columns - 1) * spacing[0]
            height = rows * cut[1] + (rows - 1) * spacing[1]
            for layer, (x, y) in ((layers.group(1), enclosure[0:2]), (layers.group(3), enclosure[2:4])):
                half_x = (width / 2 + x) / units
                half_y = (height / 2 + y) / units
                shapes.append((layer, -half_x, -half_y, half_x, half_y))
        vias[name] = shapes
    return vias


def wiring_shapes(statements, layer, widths, vias, units, special):
    """Every rectangle on the layer, from wires, vias and patches, as (net, x0, y0, x1, y1)."""
    starts = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
    orientations = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
    shapes = []

    def coordinate(value, previous):
        return previous if value == "*" else int(value) / units

    for tokens in statements:
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        net = tokens[1]
        wire_layer = None
        previous = None
        index = 2
        while index < len(tokens):
            word = tokens[index]
            following = tokens[index + 1] if index + 1 < len(tokens) else ""
            if word == "NEW" or (word == "+" and following in starts | {"SHIELD"}):
                index += 1 if word == "NEW" else 2 + (following == "SHIELD")
                wire_layer = tokens[index]
                width = widths.get(wire_layer, 0.0)
                index += 1
                if special and re.fullmatch(r"\d+", tokens[index]):
                    width = int(tokens[index]) / units
                    index += 1
                previous = None
            elif word == "+" and following in ("SHAPE", "STYLE", "MASK") and wire_layer:
                index += 3
            elif word == "+" and following == "RECT" and special:
                values = [int(value) / units for value in (tokens[index + 4], tokens[index + 5],
                                                           tokens[index + 8], tokens[index + 9])]
                if tokens[index + 2] == layer:
                    shapes.append((net, *values))
                index += 11
            elif word == "+":
                wire_layer = None
                index += 2
            elif wire_layer is None or word in orientations or word == "TAPER":
                index += 1
            elif word in ("TAPERRULE", "MASK"):
                index += 2
            elif word in ("(", "VIRTUAL"):
                first = index + (word == "VIRTUAL")
                point = (coordinate(tokens[first + 1], previous and previous[0]),
                         coordinate(tokens[first + 2], previous and previous[1]))
                if word == "(" and previous and wire_layer == layer:
                    half = width / 2
                    shapes.append((net, min(previous[0], point[0]) - half, min(previous[1], point[1]) - half,
                                   max(previous[0], point[0]) + half, max(previous[1], point[1]) + half))
                previous = point
                index = tokens.index(")", first) + 1
            elif word == "RECT":
                values = [int(value) / units for value in tokens[index + 2:index + 6]]
                if wire_layer == layer:
                    shapes.append((net, previous[0] + values[0], previous[1] + values[1],
                                   previous[0] + values[2], previous[1] + values[3]))
                index += 7
            elif word in vias:
                for via_layer, x0, y0, x1, y1 in vias[word]:
                    if via_layer == layer:
                        shapes.append((net, previous[0] + x0, previous[1] + y0, previous[0] + x1, previous[1] + y1))
                index += 1
            else:
                raise ValueError("unknown via or keyword %s in net %s" % (word, net))
    return shapes


def check_tracks(check, level, path, settings, platform):
    layer = settings.get("reserved_layer", "M7")
    phase = int(settings.get("reserved_track_phase", 0))
    sections, header = def_sections(path, ["VIAS", "SPECIALNETS", "NETS"])
    text = "".join(header)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    tracks = re.search(r"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER %s\b" % layer, text)
    if tracks is None:
        check.expect(False, "%s: no vertical %s tracks in %s" % (level, layer, relative(path)))
        return
    start, count, step = int(tracks.group(1)) / units, int(tracks.group(2)), int(tracks.group(3)) / units

    tech = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    widths = lef_layer_widths(tech)
    vias = lef_vias(tech)
    vias.update(def_vias(sections["VIAS"], units))
    half_track = widths[layer] / 2

    def reserved_hits(shapes):
        hits = []
        for net, x0, y0, x1, y1 in shapes:
            first = math.ceil((x0 - half_track - start) / step)
            last = math.floor((x1 + half_track - start) / step)
            for k in range(max(first, 0), min(last, count - 1) + 1):
                centre = start + k * step
                overlap = min(x1, centre + half_track) - max(x0, centre - half_track)
                if k % 3 == phase and overlap > 1e-6:
                    hits.append("%s at x %.3f" % (net, centre))
                    break
        return hits

    for section, kind, special in (("NETS", "signal", False), ("SPECIALNETS", "power", True)):
        try:
            shapes = wiring_shapes(sections[section], layer, widths, vias, units, special)
        except (ValueError, IndexError) as error:
            check.expect(False, "%s: the %s wiring of %s cannot be read (%s)" % (level, kind, relative(path), error))
            continue
        hits = reserved_hits(shapes)
        check.expect(not hits, "%s: %d of %d %s shapes on %s lie on reserved tracks (every third from track %d)%s"
                     % (level, len(hits), len(shapes), kind, layer, phase,
                        ", such as " + "; ".join(hits[:3]) if hits else ""))


def check_floorplan_targets(check, level, floorplan_path, placed_path, settings, lefs):
    """Utilization at the start, pin sides and plain channels, by the floorplan check's own rules."""
    sizes = check_floorplan.lef_sizes(lefs)
    try:
        start = check_floorplan.read_def(floorplan_path)
        placed = check_floorplan.read_def(placed_path)
    except (OSError, AttributeError) as error:
        check.expect(False, "%s: the layout cannot be read (%s)" % (level, error))
        return
    # fillers and decaps would count as placed area after routing, which the placed limit is not meant for
    placed["components"] = {name: component for name, component in placed["components"].items()
                            if not re.match(r"(FILLER|DECAP)", component["master"])}
    margin = float(settings.get("core_margin", 0))
    die = placed["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    held = check_floorplan.Check()
    try:
        check_floorplan.check_outline(held, level, start, placed, sizes, core)
        check_floorplan.check_pins(held, level, placed, sizes)
        if level == "sch_top":
            check_floorplan.check_top(held, placed, sizes, settings)
    except KeyError as error:
        held.expect(False, "%s: no size for master %s" % (level, error))
    check.passes += held.passes
    check.failures += len(held.failures)
    if not held.failures:
        targets = "aspect, pin sides, plain channels and reserved tracks" if level == "sch_top" else \
            "utilization and pin sides"
        print("PASS %s: %s hold in %s (%d items)" % (level, targets, relative(placed_path), held.passes))


def read_ir(path):
    with open(path) as source:
        report = json.load(source)
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        figure = report.get("checks", {}).get("ir", {}).get("figures", {}).get("ir_drop_pct")
    return figure


def check_ir(check, levels, reports):
    figures = {}
    for level in levels:
        path = reports[level]
        with open(os.path.join(ROOT, "signoff", level + ".limits.toml"), "rb") as limits:
            share = tomllib.load(limits)["limits"]["ir_drop_pct"]
        if not os.path.isfile(path):
            check.expect(False, "%s: static IR drop unknown, the sign-off report %s is missing" % (level, relative(path)))
            continue
        try:
            figure = read_ir(path)
        except (OSError, ValueError) as error:
            check.expect(False, "%s: the sign-off report %s cannot be read (%s)" % (level, relative(path), error))
            continue
        if not check.expect(figure is not None, "%s: sign-off report %s read" % (level, relative(path)),
                            "%s: the sign-off report %s has no ir_drop_pct figure, so the ir check did not run"
                            % (level, relative(path))):
            continue
        figures[level] = float(figure)
        check.expect(figures[level] <= share, "%s: static IR drop %.2f%%, share %.2f%%" % (level, figures[level], share))
    if "sch_top" in levels:
        partitions = [figures.get(level) for level in PARTITIONS]
        if None in partitions or "sch_top" not in figures:
            check.expect(False, "sch_top: the drop across the hierarchy is unknown without every level's figure")
        else:
            total = figures["sch_top"] + max(partitions)
            check.expect(total <= RAIL_IR_DROP_PCT, "sch_top: static IR drop %.2f%% at the top plus %.2f%% in the "
                         "worst partition is %.2f%%, at most %.1f%%" % (figures["sch_top"], max(partitions), total,
                                                                        RAIL_IR_DROP_PCT))


def lef_pins(paths):
    """Master to pin to (direction, use, box), the box in the master's own microns."""
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    masters[macro] = {}
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    masters[macro][pin] = [None, "SIGNAL", None]
                elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
                    macro = None if words[1] == macro else macro
                    pin = None
                elif pin and words[0] == "DIRECTION":
                    masters[macro][pin][0] = words[1]
                elif pin and words[0] == "USE":
                    masters[macro][pin][1] = words[1]
                elif pin and words[0] == "RECT" and len(words) >= 5:
                    x0, y0, x1, y1 = (float(value) for value in words[-4:])
                    box = masters[macro][pin][2]
                    masters[macro][pin][2] = (x0, y0, x1, y1) if box is None else \
                        (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
    return masters


def reserve_layout(path):
    """Die, components and net connections of a DEF, in microns."""
    sections, header = def_sections(path, ["COMPONENTS", "NETS"])
    units = None
    die = None
    for line in header:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    if units is None or die is None:
        raise ValueError("no UNITS or DIEAREA")
    components = {}
    for statement in sections["COMPONENTS"]:
        if len(statement) < 3 or statement[0] != "-":
            continue
        place = None
        for index, word in enumerate(statement):
            if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(statement):
                place = (int(statement[index + 2]) / units, int(statement[index + 3]) / units, statement[index + 5])
                break
        components[statement[1]] = (statement[2], place)
    nets = {}
    uses = {}
    for statement in sections["NETS"]:
        if len(statement) < 2 or statement[0] != "-":
            continue
        connections = []
        index = 2
        while index + 3 < len(statement) and statement[index] == "(":
            connections.append((statement[index + 1], statement[index + 2]))
            index += 4
        nets[statement[1]] = connections
        options = statement[index:index + 12]
        if "USE" in options[:-1]:
            uses[statement[1]] = options[options.index("USE") + 1]
    return [value / units for value in die], components, nets, uses


def pin_side(pins, size, orientation):
    """The edge that most signal pins of a macro touch, once the macro is placed in the orientation."""
    counts = {"west": 0, "east": 0, "south": 0, "north": 0}
    for direction, use, box in pins.values():
        if use != "SIGNAL" or box is None:
            continue
        counts["west"] += box[0] <= 1e-3
        counts["east"] += box[2] >= size[0] - 1e-3
        counts["south"] += box[1] <= 1e-3
        counts["north"] += box[3] >= size[1] - 1e-3
    side = max(counts, key=counts.get)
    if not counts[side]:
        raise ValueError("no signal pin on an edge")
    mirror_x = {"west": "east", "east": "west"}
    mirror_y = {"south": "north", "north": "south"}
    if orientation in ("FN", "S"):
        side = mirror_x.get(side, side)
    if orientation in ("FS", "S"):
        side = mirror_y.get(side, side)
    return side


def reserve_keepouts(level, plan, die, components, sizes, pins):
    """The box that a spare's centre must lie in, and the boxes that it must stay out of."""
    edge = plan["edge_keepout_um"]
    inside = (die[0] + edge, die[1] + edge, die[2] - edge, die[3] - edge)
    keepouts = []
    for name, (master, place) in components.items():
        if STANDARD_CELL.search(master):
            continue
        if place is None:
            raise ValueError("block %s is not placed" % name)
        if place[2] in check_floorplan.ROTATED:
            raise ValueError("block %s is rotated (%s)" % (name, place[2]))
        width, height = sizes[master]
        box = (place[0], place[1], place[0] + width, place[1] + height)
        if master in PARTITIONS:
            if level == "sch_top":
                margin = plan["partition_keepout_um"]
                keepouts.append((name, (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)))
            continue
        # an SRAM keeps its halo on three sides and the wider strip on the side of its pins
        margins = dict.fromkeys(("west", "east", "south", "north"), plan["macro_halo_um"])
        try:
            side = pin_side(pins.get(master, {}), (width, height), place[2])
        except ValueError as error:
            raise ValueError("%s of %s has no pin side (%s)" % (master, name, error))
        margins[side] = plan["macro_pin_side_um"]
        keepouts.append((name, (box[0] - margins["west"], box[1] - margins["south"],
                                box[2] + margins["east"], box[3] + margins["north"])))
    return inside, keepouts


def allowed_rectangles(inside, keepouts):
    """The allowed area as the cells of a grid cut at every keep-out edge that lie in no keep-out."""
    keepouts = [box for _, box in keepouts]
    def cuts(low, high, sides):
        return sorted({low, high} | {min(max(box[side], low), high) for box in keepouts for side in sides})

    xs = cuts(inside[0], inside[2], (0, 2))
    ys = cuts(inside[1], inside[3], (1, 3))
    rectangles = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            if not any(box[0] < middle[0] < box[2] and box[1] < middle[1] < box[3] for box in keepouts):
                rectangles.append((x0, y0, x1, y1))
    return numpy.array(rectangles, dtype=float).reshape(-1, 4)


def distance_to_rectangles(points, rectangles):
    """Manhattan distance from each point to the nearest of the rectangles."""
    distance = numpy.full(len(points), numpy.inf)
    if not len(rectangles):
        return distance
    step = 1 << 16
    for start in range(0, len(points), step):
        x = points[start:start + step, 0:1]
        y = points[start:start + step, 1:2]
        dx = numpy.maximum(0.0, numpy.maximum(rectangles[None, :, 0] - x, x - rectangles[None, :, 2]))
        dy = numpy.maximum(0.0, numpy.maximum(rectangles[None, :, 1] - y, y - rectangles[None, :, 3]))
        distance[start:start + step] = (dx + dy).min(axis=1)
    return distance


def one_input_cells(components, pins):
    """Instance to (input pin, output pin) for every buffer and inverter, which clock and scan nets pass through."""
    kinds = {}
    for master, master_pins in pins.items():
        inputs = [pin for pin, (direction, use, _) in master_pins.items() if direction == "INPUT" and use == "SIGNAL"]
        outputs = [pin for pin, (direction, use, _) in master_pins.items() if direction == "OUTPUT" and use == "SIGNAL"]
        if len(inputs) == 1 and len(outputs) == 1 and not REGISTER.match(master):
            kinds[master] = (inputs[0], outputs[0])
    return {name: kinds[master] for name, (master, _) in components.items() if master in kinds}


def back_through_buffers(seeds, drivers, buffers, pin_net):
    """The seed nets and every net that reaches one of them through buffers and inverters."""
    found = set(seeds)
    pending = list(seeds)
    while pending:
        net = pending.pop()
        for inst, pin in drivers.get(net, ()):
            if inst in buffers and buffers[inst][1] == pin:
                upstream = pin_net.get((inst, buffers[inst][0]))
                if upstream and upstream not in found:
                    found.add(upstream)
                    pending.append(upstream)
    return found


def listed(faults, shown=3):
    more = len(faults) - shown
    return "; ".join(faults[:shown]) + (" and %d more" % more if more > 0 else "")


def check_reserve(check, level, path, lefs, used=None):
    with open(os.path.join(ROOT, "eco", "reserve.toml"), "rb") as stream:
        plan = tomllib.load(stream)
    label = level + ": reserve"
    if level not in plan.get("level", {}):
        check.expect(False, "%s, eco/reserve.toml has no share for the level" % label)
        return
    try:
        die, components, nets, uses = reserve_layout(path)
    except (OSError, ValueError, IndexError) as error:
        check.expect(False, "%s, the layout %s cannot be read (%s)" % (label, relative(path), error))
        return
    sizes = check_floorplan.lef_sizes(lefs)
    pins = lef_pins(lefs)
    unknown = sorted({master for master, _ in components.values() if master not in sizes or master not in pins})
    if unknown:
        check.expect(False, "%s, no LEF view of %d masters, such as %s" % (label, len(unknown), ", ".join(unknown[:3])))
        return
    print("%s read from %s: %d components, %d nets" % (label, relative(path), len(components), len(nets)))

    # clusters by name
    content = collections.Counter()
    for entry in plan["cluster"]:
        content[entry["master"]] += entry["count"]
    clusters = collections.defaultdict(lambda: {"spares": [], "ties": []})
    strangers = []
    for name, (master, _) in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or (match.group(2) != "tie" and match.group(2) != master.split("_")[0]):
            strangers.append("%s (%s)" % (name, master))
        else:
            clusters[int(match.group(1))]["ties" if match.group(2) == "tie" else "spares"].append(name)
    if not clusters:
        check.expect(False, "%s, no spare clusters in %s" % (label, relative(path)))
        return

    # count and mix
    equivalents = 0
    dense_count = 0
    wrong_mix = []
    for index, cluster in sorted(clusters.items()):
        held = collections.Counter(components[name][0] for name in cluster["spares"])
        # a cluster with no register of its level within reach holds the plan's cells less the flops
        flops_held = any(REGISTER.match(master) for master in held)
        kept = {master: count for master, count in content.items() if flops_held or not REGISTER.match(master)}
        copies = next((copies for copies in (1, 2) if held == collections.Counter(
            {master: count * copies for master, count in kept.items()})), 0)
        equivalents += copies
        dense_count += copies == 2
        tie_masters = {components[name][0] for name in cluster["ties"]}
        if not copies:
            nearer = 2 if len(cluster["spares"]) > 1.5 * sum(content.values()) else 1
            target = collections.Counter({master: count * nearer for master, count in content.items()})
            differences = ["%+d %s" % (held[master] - target[master], master)
                           for master in sorted(set(held) | set(target)) if held[master] != target[master]]
            wrong_mix.append("cluster %d holds %d spares, against a %s cluster %s" % (
                index, len(cluster["spares"]), "dense" if nearer == 2 else "standard", ", ".join(differences)))
        if not cluster["ties"] or tie_masters != {plan["tie"]}:
            wrong_mix.append("cluster %d has tie cells %s" % (index, ", ".join(sorted(tie_masters)) or "none"))
    wanted = plan["level"][level]["equivalents"]
    dense_wanted = len(plan["level"][level].get("dense", []))
    check.expect(equivalents >= wanted and dense_count >= dense_wanted,
                 "%s count, %d clusters (%d dense) make %d equivalents, at least %d with %d dense"
                 % (label, len(clusters), dense_count, equivalents, wanted, dense_wanted))
    wrong_mix += ["%s is no spare or tie of a cluster" % name for name in strangers]
    without_flops = sorted(index for index, cluster in clusters.items()
                           if not any(REGISTER.match(components[name][0]) for name in cluster["spares"]))
    check.expect(not wrong_mix, "%s mix, every cluster holds the plan's cells once or twice and %s tie cells, "
                 "%d of them without flops" % (label, plan["tie"], len(without_flops)),
                 "%s mix, %s" % (label, listed(wrong_mix)))

    # the plan's reach against the one that the kit's tables give its gate spares
    derivation = subprocess.run([sys.executable, os.path.join(ROOT, "eco", "spare_reach.py"), "--check",
                                 "--plan", os.path.join(ROOT, "eco", "reserve.toml")],
                                capture_output=True, text=True)
    summary = [line for line in derivation.stdout.splitlines() if "shortest reach" in line or "FAIL" in line]
    check.expect(derivation.returncode == 0 and summary, "%s reach derivation, %s" % (
        label, summary[0].replace("spare_reach: ", "") if summary else "no summary"),
        "%s reach derivation, %s" % (label, "; ".join(summary) or derivation.stderr.strip()[-300:]))

    # threshold
    reserve = [name for cluster in clusters.values() for name in cluster["spares"] + cluster["ties"]]
    slvt = sorted(name for name in reserve if components[name][0].endswith("_ASAP7_75t_SL"))
    check.expect(not slvt, "%s threshold, none of %d spares and tie cells is SLVT" % (label, len(reserve)),
                 "%s threshold, %d of %d spares and tie cells are SLVT, such as %s"
                 % (label, len(slvt), len(reserve), ", ".join(slvt[:3])))

    # connection
    pin_net = {}
    drivers = collections.defaultdict(list)
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                drivers[net].append((inst, pin))
                continue
            direction = pins.get(components.get(inst, ("", None))[0], {}).get(pin, [None])[0]
            if direction != "INPUT":
                drivers[net].append((inst, pin))
    spares = {name for cluster in clusters.values() for name in cluster["spares"]}
    ties = {name for cluster in clusters.values() for name in cluster["ties"]}
    buffers = one_input_cells(components, pins)
    clock_sinks = set()
    scan_sinks = set()
    for net, connections in nets.items():
        if uses.get(net) == "CLOCK":
            clock_sinks.add(net)
        if SCAN_NET.match(net):
            scan_sinks.add(net)
        for inst, pin in connections:
            if inst == "PIN":
                if SCAN_NET.match(pin):
                    scan_sinks.add(net)
                continue
            if inst in spares:
                continue
            master = components.get(inst, ("", None))[0]
            use = pins.get(master, {}).get(pin, [None, None])[1]
            if use == "CLOCK" or (master.startswith("ICG") and pin == "GCLK"):
                clock_sinks.add(net)
            if (REGISTER.match(master) and pin in ("SI", "SE")) or (master in PARTITIONS and SCAN_NET.match(pin)):
                scan_sinks.add(net)
    clock_nets = back_through_buffers(clock_sinks, drivers, buffers, pin_net)
    scan_nets = back_through_buffers(scan_sinks, drivers, buffers, pin_net)
    cluster_of = {name: int(SPARE_NAME.match(name).group(1)) for name in spares | ties}
    faults = []
    pin_count = 0
    # spares that a fix uses are functional cells now, and must be exactly those of the fix's map
    used = set(used or ())
    driving = {name for name in spares if any(
        pins[components[name][0]].get(pin, (None,))[0] != "INPUT" and pin_net.get((name, pin))
        for pin, (_, use, _) in pins[components[name][0]].items() if use not in ("POWER", "GROUND"))}
    unknown_used = sorted(used - spares)
    faults += ["%s of the fix's map is no spare of the level" % name for name in unknown_used]
    faults += ["%s drives a net but is not in the fix's map" % name for name in sorted(driving - used)]
    faults += ["%s is in the fix's map but drives nothing" % name for name in sorted((used & spares) - driving)]
    for name in sorted(spares - used):
        master = components[name][0]
        for pin, (direction, use, _) in sorted(pins[master].items()):
            if use in ("POWER", "GROUND"):
                continue
            pin_count += 1
            net = pin_net.get((name, pin))
            where = "%s %s" % (name, pin)
            if direction != "INPUT":
                if net:
                    faults.append("%s drives %s" % (where, net))
                continue
            if net is None:
                faults.append("%s is on no net" % where)
                continue
            sources = drivers.get(net, [])
            own = len(sources) == 1 and sources[0][0] in ties and cluster_of[sources[0][0]] == cluster_of[name]
            if not own:
                faults.append("%s is on %s, driven by %s" % (where, net, ", ".join(
                    " ".join(source) for source in sources[:2]) or "nothing"))
            if net in clock_nets:
                faults.append("%s is on clock net %s" % (where, net))
            if net in scan_nets:
                faults.append("%s is on scan net %s" % (where, net))
    stray = sorted("%s %s" % key for key in pin_net if key[0] in spares and key[1] not in pins[components[key[0]][0]])
    faults += ["%s is no pin of the master" % key for key in stray]
    check.expect(not faults, "%s connection, %d pins of %d free spares, inputs on their own cluster's tie nets, "
                 "outputs open, none on %d clock or %d scan nets%s" % (
                     label, pin_count, len(spares - used), len(clock_nets), len(scan_nets),
                     ", and %d spares used by the fix, as its map names them" % len(used) if used else ""),
                 "%s connection, %s" % (label, listed(faults)))

    # reach and keep-outs
    reach = plan["reach_um"]
    try:
        inside, keepouts = reserve_keepouts(level, plan, die, components, sizes, pins)
    except ValueError as error:
        check.expect(False, "%s reach, the keep-outs cannot be drawn (%s)" % (label, error))
        return

    def centres(names):
        points = numpy.empty((len(names), 2))
        for row, name in enumerate(names):
            master, (x, y, orientation) = components[name]
            width, height = sizes[master]
            if orientation in check_floorplan.ROTATED:
                width, height = height, width
            points[row] = (x + width / 2, y + height / 2)
        return points

    unplaced = sorted(name for name, (_, place) in components.items() if place is None)
    if unplaced:
        check.expect(False, "%s reach, %d components not placed, such as %s"
                     % (label, len(unplaced), ", ".join(unplaced[:3])))
        return
    cells = [name for name, (master, _) in components.items() if STANDARD_CELL.search(master)
             and not PHYSICAL_ONLY.match(master) and name not in spares and name not in ties]
    points = centres(cells)
    # the largest manhattan distance to a cluster's spares, from the extremes of x + y and x - y
    extremes = []
    for index, cluster in sorted(clusters.items()):
        spots = centres([name for name in cluster["spares"] if name not in used])
        if len(spots):
            turned = numpy.stack([spots[:, 0] + spots[:, 1], spots[:, 0] - spots[:, 1]], axis=1)
            extremes.append((index, turned.min(axis=0), turned.max(axis=0)))
    if not cells or not extremes:
        check.expect(False, "%s reach, %d standard cells and %d clusters with spares"
                     % (label, len(cells), len(extremes)))
        return
    sums = points[:, 0] + points[:, 1]
    differences = points[:, 0] - points[:, 1]
    farthest = numpy.stack([numpy.maximum.reduce([sums - low[0], high[0] - sums, differences - low[1],
                                                   high[1] - differences]) for _, low, high in extremes], axis=1)
    nearest = farthest.min(axis=1)
    exempt = numpy.zeros(len(cells), dtype=bool)
    if level == "sch_top":
        # a cell is out of every cluster's reach when no centre that the plan allows, which keeps its
        # margin inside the keep-outs, lies within the reach less a cluster's spread
        margin = plan["centre_margin_um"]
        centre_inside = (inside[0] + margin, inside[1] + margin, inside[2] - margin, inside[3] - margin)
        centre_keepouts = [(name, (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin))
                           for name, box in keepouts]
        rectangles = allowed_rectangles(centre_inside, centre_keepouts)
        exempt = distance_to_rectangles(points, rectangles) > reach - plan["cluster_spread_um"] + 1e-6
    judged = numpy.flatnonzero(~exempt)
    worst = int(judged[nearest[judged].argmax()]) if len(judged) else None
    beyond = int((nearest[judged] > reach + 1e-6).sum())
    if worst is None:
        check.expect(False, "%s reach, every one of %d cells is out of reach of every allowed place"
                     % (label, len(cells)))
    else:
        cluster = extremes[int(farthest[worst].argmin())][0]
        check.expect(beyond == 0, "%s reach, worst %.2f um (%s, to cluster %d), at most %.1f um, over %d cells, %d "
                     "exempt%s" % (label, nearest[worst], cells[worst], cluster, reach, len(judged), int(exempt.sum()),
                                   ", %d beyond" % beyond if beyond else ""))

    # a spare flop must reach a register of its level, whose clock leaf and chain a fix joins it to
    spare_flops = sorted(name for name in spares if REGISTER.match(components[name][0]))
    registers = [name for name, (master, _) in components.items()
                 if REGISTER.match(master) and not name.startswith("spare_") and STANDARD_CELL.search(master)]
    if spare_flops and registers:
        flop_points = centres(spare_flops)
        register_points = centres(registers)
        distance = numpy.full(len(spare_flops), numpy.inf)
        step = 4096
        for start in range(0, len(register_points), step):
            chunk = register_points[start:start + step]
            distance = numpy.minimum(distance, (numpy.abs(flop_points[:, None, 0] - chunk[None, :, 0])
                                                + numpy.abs(flop_points[:, None, 1] - chunk[None, :, 1])).min(axis=1))
        far = [name for name, value in zip(spare_flops, distance) if value > reach + 1e-6]
        check.expect(not far, "%s flops, each of %d spare flops within %.1f um of a register of the level, "
                     "worst %.2f um" % (label, len(spare_flops), reach, float(distance.max())),
                     "%s flops, %d of %d spare flops beyond %.1f um of every register, such as %s"
                     % (label, len(far), len(spare_flops), reach, ", ".join(far[:3])))
    else:
        check.expect(bool(registers), "%s flops, no spare flop" % label,
                     "%s flops, the level has no register to judge %d spare flops by" % (label, len(spare_flops)))

    outside = []
    for name, (x, y) in zip(sorted(reserve), centres(sorted(reserve))):
        reasons = [] if inside[0] - 1e-6 <= x <= inside[2] + 1e-6 and inside[1] - 1e-6 <= y <= inside[3] + 1e-6 \
            else ["near the edge"]
        reasons += ["in the keep-out of " + block for block, box in keepouts
                    if box[0] + 1e-6 < x < box[2] - 1e-6 and box[1] + 1e-6 < y < box[3] - 1e-6]
        if reasons:
            outside.append("%s at (%.2f, %.2f) %s" % (name, x, y, " and ".join(reasons)))
    check.expect(not outside, "%s keep-outs, %d spares and tie cells at least %.1f um inside the die and clear of "
                 "every keep-out (%d)" % (label, len(reserve), plan["edge_keepout_um"], len(keepouts)),
                 "%s keep-outs, %d of %d spares and tie cells misplaced: %s"
                 % (label, len(outside), len(reserve), listed(outside)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", metavar="LEVEL", help="of %s, default all" % ", ".join(LEVELS))
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--only", help="checks to run, of %s; by default eco only for the 880 revision and reserve "
                        "only for the spares and power releases" % ", ".join(CHECKS))
    parser.add_argument("--def", dest="definition", help="a layout to read instead of the newest stage")
    parser.add_argument("--floorplan", help="the layout at the floorplan, for the start utilization")
    parser.add_argument("--lef", action="append", default=[], help="more LEF for the sizes of blocks")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=FILE",
                        help="a sign-off report other than build/signoff/LEVEL/report.json")
    parser.add_argument("--revision", choices=REVISIONS, default="850",
                        help="880 reads the revision's layouts and sign-off runs, and holds them to the frozen design; "
                        "refresh reads those of the refresh change on the 880 MHz revision; spares reads release "
                        "1.2's, which add the ECO reserve; power reads release 1.3's, laid out again with clock gates; "
                        "metal reads release 1.4's, whose top is release 1.3's with a metal-only fix; fixes reads release 1.5's, "
                        "laid out again with the mended scheduler; fixes_850 reads the same layouts and their sign-off at 850 MHz")
    parser.add_argument("--used", action="append", default=[], metavar="LEVEL=FILE",
                        help="the gate map of a fix (its spare column), whose spares count as used in the reserve check")
    parser.add_argument("--start", help="the frozen layout that the revision started from")
    arguments = parser.parse_args()

    levels = arguments.levels or list(LEVELS)
    if set(levels) - set(LEVELS):
        parser.error("unknown levels %s" % ", ".join(sorted(set(levels) - set(LEVELS))))
    default_checks = [check for check in CHECKS if (check != "eco" or arguments.revision == "880")
                      and (check != "reserve" or arguments.revision in ("spares", "power", "metal", "fixes", "fixes_850"))]
    checks = arguments.only.split(",") if arguments.only else list(default_checks)
    unknown = set(checks) - set(CHECKS)
    if unknown:
        parser.error("unknown checks %s" % ", ".join(sorted(unknown)))
    if "FLOW_HOME" not in os.environ:
        print("check_targets: FLOW_HOME is not set, so the kit cannot be found")
        return 1
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    # the revision's layouts lie in a folder of their own, and its sign-off runs carry its name; the
    # refresh change keeps the revision's ingress and its sign-off
    layouts = {"850": arguments.build, "880": os.path.join(arguments.build, "rev880"),
               "refresh": os.path.join(arguments.build, "refresh"),
               "spares": os.path.join(arguments.build, "spares"),
               "power": os.path.join(arguments.build, "power_spares"),
               "metal": os.path.join(arguments.build, "metal"),
               "fixes": os.path.join(arguments.build, "fixes_spares"),
               "fixes_850": os.path.join(arguments.build, "fixes_spares")}[arguments.revision]
    suffixes = {"850": {}, "880": {level: "_880" for level in LEVELS},
                "refresh": {"sch_channel": "_refresh", "sch_ingress": "_880", "sch_top": "_refresh"},
                "spares": {level: "_spares" for level in LEVELS},
                "power": {level: "_power" for level in LEVELS},
                "metal": {"sch_channel": "_power", "sch_ingress": "_power", "sch_top": "_metal"},
                "fixes": {level: "_fixes" for level in LEVELS},
                "fixes_850": {level: "_fixes_850" for level in LEVELS}}
    reports = {level: os.path.join(arguments.build, "signoff", level + suffixes[arguments.revision].get(level, ""),
                                   "report.json") for level in LEVELS}
    for override in arguments.report:
        level, _, path = override.partition("=")
        reports[level] = path

    lefs = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += glob.glob(os.path.join(platform, "lef", "fakeram7_*.lef"))
    lefs += glob.glob(os.path.join(arguments.build, "sch_*", "abstract", "sch_*.lef")) + arguments.lef

    # the spares that a fix uses, from the spare column of its gate map
    used_spares = {}
    for entry in arguments.used:
        level, _, path = entry.partition("=")
        try:
            with open(path) as source:
                rows = list(csv.DictReader(source, delimiter="\t"))
        except OSError as error:
            print("check_targets: the gate map %s cannot be read (%s)" % (path, error))
            return 1
        if not rows or "spare" not in rows[0]:
            print("check_targets: %s has no spare column" % path)
            return 1
        used_spares[level] = {row["spare"] for row in rows if "_tie_" not in row["spare"]}

    check = Check()
    for level in levels:
        settings = check_floorplan.read_settings(os.path.join(ROOT, "flow", level, "config.tcl"))
        placed = arguments.definition or newest(layouts, level, PLACED_STAGES)
        if ("slvt" in checks or "floorplan" in checks or "eco" in checks) and placed is None:
            check.expect(False, "%s: no placed layout in %s" % (level, relative(os.path.join(layouts, level, "layout"))))
            continue
        if "slvt" in checks:
            check_slvt(check, level, placed)
        if "floorplan" in checks:
            # releases 1.3 and 1.5 start from floorplans of their own
            floorplan_build = {"power": "power", "metal": "power", "fixes": "fixes", "fixes_850": "fixes"}.get(arguments.revision)
            floorplan_build = os.path.join(arguments.build, floorplan_build) if floorplan_build else arguments.build
            floorplan = arguments.floorplan or os.path.join(floorplan_build, level, "layout", "1_floorplan.def")
            check_floorplan_targets(check, level, floorplan, placed, settings, lefs)
        if "tracks" in checks and level == "sch_top":
            routed = arguments.definition or newest(layouts, level, ROUTED_STAGES)
            if routed is None:
                check.expect(False, "%s: not routed yet, so wires on the reserved tracks cannot be looked for" % level)
            else:
                check_tracks(check, level, routed, settings, platform)
        if "eco" in checks:
            start = arguments.start or os.path.join(arguments.build, level, "layout", "final.def")
            if not os.path.isfile(start):
                check.expect(False, "%s: the frozen layout %s is missing" % (level, relative(start)))
            else:
                check_eco(check, level, start, placed)
        if "reserve" in checks:
            final = arguments.definition or os.path.join(layouts, level, "layout", "final.def")
            if not os.path.isfile(final):
                check.expect(False, "%s: reserve, no final layout %s" % (level, relative(final)))
            else:
                check_reserve(check, level, final, lefs, used_spares.get(level))
    if "ir" in checks:
        check_ir(check, levels, reports)

    print("check_targets: %d passed, %d failed" % (check.passes, check.failures))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
