#!/usr/bin/env python3
"""Hold the newest layout of each level to the design targets that sign-off does not measure."""

import argparse
import glob
import json
import math
import os
import re
import sys
import tomllib

import check_floorplan

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("sch_channel", "sch_ingress", "sch_top")
PARTITIONS = ("sch_channel", "sch_ingress")
CHECKS = ("slvt", "floorplan", "tracks", "ir", "eco")
REVISIONS = ("850", "880", "refresh")

SLVT_SHARE_MAX = 35.0
ECO_CHANGE_MAX_PCT = 3.0
RAIL_IR_DROP_PCT = 3.0
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# flops, latches and clock gates of the kit, which the revision keeps as frozen
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", metavar="LEVEL", help="of %s, default all" % ", ".join(LEVELS))
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--only", help="checks to run, of %s; eco only for the revision" % ", ".join(CHECKS))
    parser.add_argument("--def", dest="definition", help="a layout to read instead of the newest stage")
    parser.add_argument("--floorplan", help="the layout at the floorplan, for the start utilization")
    parser.add_argument("--lef", action="append", default=[], help="more LEF for the sizes of blocks")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=FILE",
                        help="a sign-off report other than build/signoff/LEVEL/report.json")
    parser.add_argument("--revision", choices=REVISIONS, default="850",
                        help="880 reads the revision's layouts and sign-off runs, and holds them to the frozen design; "
                        "refresh reads those of the refresh change on the 880 MHz revision")
    parser.add_argument("--start", help="the frozen layout that the revision started from")
    arguments = parser.parse_args()

    levels = arguments.levels or list(LEVELS)
    if set(levels) - set(LEVELS):
        parser.error("unknown levels %s" % ", ".join(sorted(set(levels) - set(LEVELS))))
    default_checks = CHECKS if arguments.revision == "880" else tuple(check for check in CHECKS if check != "eco")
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
               "refresh": os.path.join(arguments.build, "refresh")}[arguments.revision]
    suffixes = {"850": {}, "880": {level: "_880" for level in LEVELS},
                "refresh": {"sch_channel": "_refresh", "sch_ingress": "_880", "sch_top": "_refresh"}}
    reports = {level: os.path.join(arguments.build, "signoff", level + suffixes[arguments.revision].get(level, ""),
                                   "report.json") for level in LEVELS}
    for override in arguments.report:
        level, _, path = override.partition("=")
        reports[level] = path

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
            lefs = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
            lefs += glob.glob(os.path.join(platform, "lef", "fakeram7_*.lef"))
            lefs += glob.glob(os.path.join(arguments.build, "sch_*", "abstract", "sch_*.lef")) + arguments.lef
            floorplan = arguments.floorplan or os.path.join(arguments.build, level, "layout", "1_floorplan.def")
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
    if "ir" in checks:
        check_ir(check, levels, reports)

    print("check_targets: %d passed, %d failed" % (check.passes, check.failures))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
