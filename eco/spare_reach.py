#!/usr/bin/env python3
"""Reach of each spare of the ECO reserve: the wire length of a metal-only detour that fits its budget at SS."""

import argparse
import bisect
import glob
import gzip
import os
import re
import sys
import tomllib

# the detour: a source drives one leg out to the spare, the spare drives one leg back to the load
SOURCE = ("BUFx2_ASAP7_75t_R", "A")
LOAD = ("INVx1_ASAP7_75t_R", "A")
SOURCE_SLEW_PS = 40.0
# M2, which has the largest r x c of M2 to M4 in the platform's RC setting
WIRE_KOHM_PER_UM = 0.0462311
WIRE_FF_PER_UM = 0.184542
# a 10 to 90% edge at the end of an RC line, from its Elmore delay
SLEW_PER_ELMORE = 2.2
LATE_DERATE = 1.05
BUDGET_SHARE = 0.1
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]


def read_cells(paths, wanted):
    """Input pin capacitance and timing tables, by cell, for the wanted cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for name in wanted:
            start = text.find("cell (%s)" % name)
            if start < 0 or name in cells:
                continue
            end = text.find("\n  cell (", start + 1)
            body = text[start:end if end > 0 else len(text)]
            pins = {}
            arcs = {}
            for match in re.finditer(r"\n    pin \((\w+)\) \{", body):
                pin = match.group(1)
                following = body.find("\n    pin (", match.end())
                group = body[match.end():following if following > 0 else len(body)]
                direction = re.search(r"direction : (\w+);", group).group(1)
                if direction == "input":
                    pins[pin] = float(re.search(r"\n      capacitance : ([\d.]+);", group).group(1))
                    continue
                for timing in re.finditer(r"timing \(\) \{(.*?)\n      \}", group, re.S):
                    related = re.search(r'related_pin : "(\w+)";', timing.group(1)).group(1)
                    tables = arcs.setdefault(related, {})
                    for table in TABLES:
                        found = re.search(r"%s \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);"
                                          r"\s*values \((.*?)\);" % table, timing.group(1), re.S)
                        if found:
                            slews = numbers(found.group(1))
                            loads = numbers(found.group(2))
                            values = numbers(found.group(3))
                            rows = [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]
                            # the worse of the arcs that share a related pin, such as both senses of an XOR
                            previous = tables.get(table)
                            if previous:
                                rows = [[max(a, b) for a, b in zip(old, new)] for old, new in zip(previous[2], rows)]
                            tables[table] = (slews, loads, rows)
            cells[name] = (pins, arcs)
    missing = [name for name in wanted if name not in cells]
    if missing:
        sys.exit("spare_reach: no Liberty cell %s" % ", ".join(missing))
    return cells


def lookup(table, slew, load):
    """Bilinear interpolation in an NLDM table, linear beyond its edges."""
    slews, loads, rows = table

    def bracket(axis, value):
        index = min(max(bisect.bisect_left(axis, value) - 1, 0), len(axis) - 2)
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    i, u = bracket(slews, slew)
    j, v = bracket(loads, load)
    low = rows[i][j] + (rows[i][j + 1] - rows[i][j]) * v
    high = rows[i + 1][j] + (rows[i + 1][j + 1] - rows[i + 1][j]) * v
    return low + (high - low) * u


def stage(arc, slew, load):
    """Worst delay and output slew of an arc, rising or falling."""
    delay = max(lookup(arc["cell_rise"], slew, load), lookup(arc["cell_fall"], slew, load))
    out = max(lookup(arc["rise_transition"], slew, load), lookup(arc["fall_transition"], slew, load))
    return delay, out


def wire(length, load):
    """Elmore delay of a leg into a pin load, and the slew that it adds."""
    resistance = WIRE_KOHM_PER_UM * length
    capacitance = WIRE_FF_PER_UM * length
    elmore = resistance * (capacitance / 2 + load)
    return elmore, SLEW_PER_ELMORE * elmore


def detour(cells, spare, pin, length):
    """Delay that a detour of two legs through the spare's pin adds to a direct connection, at SS."""
    source_pins, source_arcs = cells[SOURCE[0]]
    load_pins, load_arcs = cells[LOAD[0]]
    spare_pins, spare_arcs = cells[spare]
    source_arc = source_arcs[SOURCE[1]]
    load_arc = load_arcs[LOAD[1]]
    load_cap = load_pins[LOAD[1]]

    direct, direct_slew = stage(source_arc, SOURCE_SLEW_PS, load_cap)
    direct_load, _ = stage(load_arc, direct_slew, 1.0)

    out, out_slew = stage(source_arc, SOURCE_SLEW_PS, WIRE_FF_PER_UM * length + spare_pins[pin])
    leg, leg_slew = wire(length, spare_pins[pin])
    through, through_slew = stage(spare_arcs[pin], (out_slew ** 2 + leg_slew ** 2) ** 0.5,
                                  WIRE_FF_PER_UM * length + load_cap)
    back, back_slew = wire(length, load_cap)
    last, _ = stage(load_arc, (through_slew ** 2 + back_slew ** 2) ** 0.5, 1.0)
    return LATE_DERATE * (out + leg + through + back + last - direct - direct_load)


def reach(cells, spare, budget):
    """The longest leg whose detour through the spare's slowest input fits the budget."""
    pins, arcs = cells[spare]
    inputs = [pin for pin in pins if pin in arcs]
    if not inputs:
        sys.exit("spare_reach: %s has no timed input" % spare)
    low, high = 0.0, 200.0
    if max(detour(cells, spare, pin, low) for pin in inputs) > budget:
        return 0.0, inputs[0]
    for _ in range(40):
        middle = (low + high) / 2
        if max(detour(cells, spare, pin, middle) for pin in inputs) <= budget:
            low = middle
        else:
            high = middle
    slowest = max(inputs, key=lambda pin: detour(cells, spare, pin, low))
    return low, slowest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", default="eco/reserve.toml")
    parser.add_argument("--period-ps", type=float, default=1136.36, help="the revision's clock period")
    parser.add_argument("--check", action="store_true", help="fail unless the plan's reach is within every spare's")
    args = parser.parse_args()

    with open(args.plan, "rb") as stream:
        plan = tomllib.load(stream)
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    libraries = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_*_[LRS]*VT_SS_nldm_*.lib*")))
    if not libraries:
        sys.exit("spare_reach: no SS Liberty under %s" % platform)
    # a gate spare sits on the data path; flops and tie cells are not passed through
    spares = [entry["master"] for entry in plan["cluster"] if not re.match(r"(SDF|DFF|TIE)", entry["master"])]
    cells = read_cells(libraries, spares + [SOURCE[0], LOAD[0]])

    budget = BUDGET_SHARE * args.period_ps
    shortest = None
    for spare in spares:
        length, pin = reach(cells, spare, budget)
        print("spare_reach: %s through %s reaches %.1f um within %.1f ps" % (spare, pin, length, budget))
        if shortest is None or length < shortest[0]:
            shortest = (length, spare)
    print("spare_reach: the shortest reach is %.1f um (%s); the plan holds %.1f um" % (
        shortest[0], shortest[1], plan["reach_um"]))
    if args.check and plan["reach_um"] > shortest[0]:
        print("spare_reach: FAIL the plan's reach of %.1f um is longer than %s's %.1f um" % (
            plan["reach_um"], shortest[1], shortest[0]))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
