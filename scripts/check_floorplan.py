#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

PARTITION_UTILIZATION = (49.0, 55.0)
PLACED_UTILIZATION_MAX = 65.0
TOP_ASPECT = (1.7, 2.3)
PLAIN_CHANNEL_MAX_UM = 12.0
CLOCK_PIN_TOLERANCE_UM = 2.0
PARTITION_LAYERS = ("M2", "M6")
TOP_LAYERS = ("M2", "M7")
ROTATED = {"E", "W", "FE", "FW"}

# pin sides by level: (port pattern, edge)
PIN_SIDES = {
    "sch_channel": [(r"dfi_", "bottom"), (r"(?!dfi_)", "top")],
    "sch_ingress": [
        (r"req_", "top"),
        (r"(cpl_|wba_)", "right"),
        (r"ch\d_", "bottom"),
        (r"(perf_|scan_|rst_n)", "left"),
        (r"clk$", "top"),
    ],
    "sch_top": [
        (r"(req_|clk$|rst_n$)", "top"),
        (r"(cpl_|wba_)", "right"),
        (r"dfi\d_", "bottom"),
        (r"(axi_|cfg_clk|cfg_rst_n|scan_)", "left"),
    ],
}


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2)
                if not value.startswith("{{"):
                    value = value.strip("{}\"")
                settings[match.group(1)] = value
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text):
    return [s.strip() for s in text.split(";") if s.strip()]


def section(text, name):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"units": units, "die": die, "components": {}, "pins": {}, "nets": {}, "obstructions": [], "straps": []}

    for item in statements(section(text, "COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        component = {"master": match.group(2), "status": None}
        if place:
            component.update(status=place.group(1), x=int(place.group(2)) / units,
                             y=int(place.group(3)) / units, orient=place.group(4))
        design["components"][match.group(1)] = component

    for item in statements(section(text, "PINS")):
        match = re.match(r"-\s+(\S+)", item)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        layer = re.search(r"\+ LAYER (\S+)", item)
        use = re.search(r"\+ USE (\S+)", item)
        if match:
            design["pins"][match.group(1)] = {
                "x": int(place.group(2)) / units if place else None,
                "y": int(place.group(3)) / units if place else None,
                "layer": layer.group(1) if layer else None,
                "use": use.group(1) if use else "SIGNAL",
            }

    for item in statements(section(text, "NETS")):
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        if match:
            design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))

    for item in statements(section(text, "BLOCKAGES")):
        match = re.search(r"LAYER (\S+).*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item, re.S)
        if match:
            design["obstructions"].append((match.group(1), *[int(v) / units for v in match.groups()[1:]]))

    special = section(text, "SPECIALNETS")
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            design["straps"].append((net, layer, int(width) / units, int(x0) / units, int(y0) / units,
                                     int(x1) / units, int(y1) / units))
    return design


def layer_number(name):
    return int(name[1:])


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
            print("FAIL " + message)
        return condition


def macro_boxes(design, sizes):
    boxes = {}
    for name, component in design["components"].items():
        master = component["master"]
        if master.startswith("fakeram") or master.startswith("sch_"):
            width, height = sizes[master]
            if component["orient"] in ROTATED:
                width, height = height, width
            boxes[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    return boxes


def utilization(design, sizes, core):
    area = 0.0
    for component in design["components"].values():
        width, height = sizes[component["master"]]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return 100.0 * area / core_area


def check_settings(check, level, settings):
    low, high = TOP_LAYERS if level == "sch_top" else PARTITION_LAYERS
    check.expect(settings.get("min_routing_layer") == low, "%s: lowest routing layer is %s, not %s"
                 % (level, settings.get("min_routing_layer"), low))
    check.expect(settings.get("max_routing_layer") == high, "%s: highest routing layer is %s, not %s"
                 % (level, settings.get("max_routing_layer"), high))
    check.expect(settings.get("supply_pin_layer") == high, "%s: supply pins on %s, not %s"
                 % (level, settings.get("supply_pin_layer"), high))
    if level != "sch_top":
        target = 100.0 * float(settings.get("target_utilization", 0))
        check.expect(PARTITION_UTILIZATION[0] <= target <= PARTITION_UTILIZATION[1],
                     "%s: target utilization %.1f%% outside %s" % (level, target, PARTITION_UTILIZATION))
    else:
        gap = float(settings.get("partition_gap", 1e9))
        check.expect(gap <= PLAIN_CHANNEL_MAX_UM, "%s: partition gap %.2f um over %.1f um" % (level, gap, PLAIN_CHANNEL_MAX_UM))


def check_outline(check, level, floorplan, placed, sizes, core):
    die = placed["die"]
    if level == "sch_top":
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        check.expect(TOP_ASPECT[0] <= aspect <= TOP_ASPECT[1], "%s: aspect %.2f outside %s" % (level, aspect, TOP_ASPECT))
        return
    start = utilization(floorplan, sizes, core)
    print("%s: %.2f x %.2f um, utilization %.1f%% at the floorplan, %.1f%% placed"
          % (level, die[2] - die[0], die[3] - die[1], start, utilization(placed, sizes, core)))
    check.expect(PARTITION_UTILIZATION[0] <= start <= PARTITION_UTILIZATION[1],
                 "%s: floorplan utilization %.1f%% outside %s" % (level, start, PARTITION_UTILIZATION))
    check.expect(utilization(placed, sizes, core) <= PLACED_UTILIZATION_MAX,
                 "%s: placed utilization over %.0f%%" % (level, PLACED_UTILIZATION_MAX))


def check_macros(check, level, placed, sizes, settings, core):
    boxes = macro_boxes(placed, sizes)
    halo = float(settings.get("macro_halo", 0))
    die = placed["die"]
    for name, box in boxes.items():
        component = placed["components"][name]
        check.expect(component["orient"] not in ROTATED, "%s: macro %s turned by 90 degrees (%s)"
                     % (level, name, component["orient"]))
        check.expect(component["status"] in ("FIXED", "FIRM", "PLACED"), "%s: macro %s not placed" % (level, name))
        check.expect(box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3],
                     "%s: macro %s outside the die" % (level, name))
        if component["master"].startswith("fakeram"):
            flush = any(abs(a - b) < 0.01 for a, b in zip(box, core)) or any(abs(a - b) < 0.01 for a, b in zip(box, die))
            check.expect(flush, "%s: SRAM %s is not flush with an edge" % (level, name))
    intruders = []
    for name, component in placed["components"].items():
        if name in boxes or component["x"] is None:
            continue
        width, height = sizes[component["master"]]
        cell = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        for macro, box in boxes.items():
            if (cell[0] < box[2] + halo - 0.001 and cell[2] > box[0] - halo + 0.001 and
                    cell[1] < box[3] + halo - 0.001 and cell[3] > box[1] - halo + 0.001):
                intruders.append("%s by %s" % (name, macro))
    check.expect(not intruders, "%s: %d cells within a macro keep-out of %.2f um, such as %s"
                 % (level, len(intruders), halo, intruders[:3]))


def edge_of(pin, die):
    distances = {"left": abs(pin["x"] - die[0]), "right": abs(die[2] - pin["x"]),
                 "bottom": abs(pin["y"] - die[1]), "top": abs(die[3] - pin["y"])}
    return min(distances, key=distances.get)


def check_pins(check, level, placed, sizes):
    die = placed["die"]
    wrong = []
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            wrong.append("%s unplaced" % name)
            continue
        for pattern, edge in PIN_SIDES[level]:
            if re.match(pattern, name):
                if edge_of(pin, die) != edge:
                    wrong.append("%s on %s, not %s" % (name, edge_of(pin, die), edge))
                break
    check.expect(not wrong, "%s: %d pins on the wrong side, such as %s" % (level, len(wrong), wrong[:3]))
    if level == "sch_top":
        boxes = macro_boxes(placed, sizes)
        for channel in range(4):
            box = boxes.get("u_channel%d" % channel)
            stray = [n for n, p in placed["pins"].items() if n.startswith("dfi%d_" % channel)
                     and box and not box[0] <= p["x"] <= box[2]]
            check.expect(not stray, "%s: DFI %d pins outside channel %d's span, such as %s" % (level, channel, channel, stray[:3]))
    clock = placed["pins"].get("clk")
    if level != "sch_top" and clock:
        middle = (die[0] + die[2]) / 2
        check.expect(edge_of(clock, die) == "top" and abs(clock["x"] - middle) <= CLOCK_PIN_TOLERANCE_UM,
                     "%s: clk pin at %.2f, not the middle of the north edge" % (level, clock["x"]))


def check_scan(check, level, placed, settings):
    expected = re.findall(r"\{(\d+) (\w+)\}", settings.get("scan_chains", ""))
    pattern = settings.get("synchronizer_pattern", "")
    masters = {n: c["master"] for n, c in placed["components"].items()}
    loads_of = {}
    output_of = {}
    port_net = {}
    for net, terms in placed["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                port_net[pin.replace("\\", "")] = net
            elif pin in ("SI", "A"):
                loads_of.setdefault(net, []).append((inst, pin))
            elif pin in ("QN", "Y"):
                output_of[inst] = net
    flops = {n for n, m in masters.items() if m.startswith("SDF")}

    # repair may put buffers or inverter pairs between a flop and the next scan input
    def next_flop(net, out_net):
        frontier = [net]
        for depth in range(8):
            scan_inputs = []
            repeaters = []
            for current in frontier:
                for inst, pin in loads_of.get(current, []):
                    if pin == "SI":
                        scan_inputs.append(inst)
                    elif re.match(r"(BUF|INV|HB)", masters.get(inst, "")):
                        repeaters.append(inst)
                if current == out_net:
                    return [], current
            if scan_inputs:
                return scan_inputs, net
            if not repeaters:
                return [], net
            frontier = [output_of.get(inst) for inst in repeaters]
        return [], net

    chained = set()
    for index, clock in expected:
        net = port_net.get("scan_in[%s]" % index)
        out_net = port_net.get("scan_out[%s]" % index)
        length = 0
        last = None
        reached = False
        while net and length <= len(flops):
            if net == out_net:
                reached = True
                break
            loads, net = next_flop(net, out_net)
            if not loads:
                reached = net == out_net
                break
            if not check.expect(len(loads) == 1, "%s: chain %s forks at net %s" % (level, index, net)):
                break
            last = loads[0]
            chained.add(last)
            length += 1
            net = output_of.get(last)
        print("%s: chain %s on %s has %d flops" % (level, index, clock, length))
        check.expect(length > 0 and reached, "%s: chain %s does not reach scan_out[%s]" % (level, index, index))
        if pattern and last:
            check.expect(not re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*"), last),
                         "%s: chain %s ends on synchronizer stage %s" % (level, index, last))
    check.expect(len(expected) > 0, "%s: no scan chains in the flow settings" % level)
    missing = flops - chained
    check.expect(not missing, "%s: %d scan flops on no chain, such as %s" % (level, len(missing), sorted(missing)[:3]))


def check_top(check, placed, sizes, settings):
    boxes = sorted(macro_boxes(placed, sizes).values())
    for first in boxes:
        for second in boxes:
            if first >= second:
                continue
            overlap_y = min(first[3], second[3]) - max(first[1], second[1])
            overlap_x = min(first[2], second[2]) - max(first[0], second[0])
            if overlap_y > 0:
                gap = max(second[0] - first[2], first[0] - second[2])
                if 0 < gap < 2 * PLAIN_CHANNEL_MAX_UM:
                    check.expect(gap <= PLAIN_CHANNEL_MAX_UM, "sch_top: plain channel of %.2f um between %s and %s" % (gap, first, second))
            if overlap_x > 0:
                gap = max(second[1] - first[3], first[1] - second[3])
                if 0 < gap < 2 * PLAIN_CHANNEL_MAX_UM:
                    check.expect(gap <= PLAIN_CHANNEL_MAX_UM, "sch_top: plain channel of %.2f um between %s and %s" % (gap, first, second))

    # every third track of the reserved layer carries an obstruction over the whole die
    layer = settings.get("reserved_layer", "M7")
    phase = int(settings.get("reserved_track_phase", 0))
    offset, pitch = 0.016, 0.064
    die = placed["die"]
    reserved = [round((x0 + x1) / 2, 4) for name, x0, y0, x1, y1 in placed["obstructions"]
                if name == layer and y0 <= die[1] and y1 >= die[3]]
    tracks = int((die[2] - offset) / pitch) + 1
    wanted = [round(offset + k * pitch, 4) for k in range(tracks) if k % 3 == phase]
    check.expect(sorted(reserved) == wanted, "sch_top: %d of %d reserved %s tracks have obstructions"
                 % (len(set(reserved) & set(wanted)), len(wanted), layer))
    on_reserved = [s for s in placed["straps"] if s[1] == layer and
                   round(((s[3] - offset) / pitch)) % 3 == phase and abs((s[3] - offset) / pitch - round((s[3] - offset) / pitch)) < 0.01]
    check.expect(not on_reserved, "sch_top: %d %s straps on reserved tracks" % (len(on_reserved), layer))
    wide = [s for s in placed["straps"] if s[1] == layer and s[2] > 0.032 + 1e-6]
    check.expect(not wide, "sch_top: %d %s straps wider than one track" % (len(wide), layer))
    print("sch_top: %d %s tracks reserved, %d straps" % (len(reserved), layer, len([s for s in placed["straps"] if s[1] == layer])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(PIN_SIDES))
    parser.add_argument("--build", default="build")
    parser.add_argument("--config", help="flow settings, default flow/LEVEL/config.tcl")
    arguments = parser.parse_args()

    level = arguments.level
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    settings = read_settings(arguments.config or os.path.join(root, "flow", level, "config.tcl"))
    layout = os.path.join(arguments.build, level, "layout")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")) + glob.glob(os.path.join(platform, "fakeram7_*.lef"))
    lefs += glob.glob(os.path.join(arguments.build, "sch_*", "abstract", "sch_*.lef"))
    sizes = lef_sizes(lefs)

    check = Check()
    check_settings(check, level, settings)
    try:
        floorplan = read_def(os.path.join(layout, "1_floorplan.def"))
        placed = read_def(os.path.join(layout, "3_place.def"))
    except (OSError, AttributeError) as error:
        check.expect(False, "%s: no placed design to read (%s)" % (level, error))
        print("check_floorplan: %d passed, %d failed" % (check.passes, len(check.failures)))
        return 1

    margin = float(settings.get("core_margin", 0))
    die = placed["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    unplaced = [n for n, c in placed["components"].items() if c["status"] is None]
    check.expect(not unplaced, "%s: %d instances unplaced" % (level, len(unplaced)))
    check_outline(check, level, floorplan, placed, sizes, core)
    check_macros(check, level, placed, sizes, settings, core)
    check_pins(check, level, placed, sizes)
    check_scan(check, level, placed, settings)
    if level == "sch_top":
        check_top(check, placed, sizes, settings)

    print("check_floorplan: %d passed, %d failed" % (check.passes, len(check.failures)))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
