#!/usr/bin/env python3
"""Write the spare map and reserve tables of a release (1.2 or later) from the final layouts of its levels."""

import argparse
import collections
import glob
import os
import re
import shlex
import subprocess
import sys
import tomllib

import numpy

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
REGISTER = re.compile(r"(SDF|DFF)")
ROTATED = {"E", "W", "FE", "FW"}
SPARE = re.compile(r"spare_c(\d+)_(\w+?)_(\d+)$")
TIE_NET = re.compile(r"^\s*- (spare_c\d+_tie_\d+_low) ", re.M)
PLAN_LINE = re.compile(r"spare_plan: (\S+) cluster (\d+) at \((-?[\d.]+), (-?[\d.]+)\), (dense|standard)( without flops)?, "
                       r"for (\S+)")
PLAN_SUMMARY = re.compile(r"spare_plan: (\S+) (\d+) clusters, (\d+) equivalents of (\d+) planned; "
                          r"(\d+) of (\d+) cells beyond ([\d.]+) um of a cluster's centre")
REACH_LINE = re.compile(r"spare_reach: (\S+) through (\w+) reaches ([\d.]+) um within ([\d.]+) ps")
REACH_SUMMARY = re.compile(r"spare_reach: the shortest reach is ([\d.]+) um \((\S+)\); the plan holds ([\d.]+) um")
REACH_FAIL = re.compile(r"spare_reach: FAIL (.*)")
LEVEL_NAMES = {"sch_channel": "Channel", "sch_ingress": "Ingress", "sch_top": "Top"}


def fail(message):
    sys.exit("spare_map: " + message)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    with open(path) as source:
        text = source.read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    if not (design and units and die and section and nets):
        fail("%s lacks DESIGN, UNITS, DIEAREA, COMPONENTS or NETS" % path)
    units = float(units.group(1))
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail("%s: cannot read component statement '%s'" % (path, " ".join(words[:6])))
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place:
            fail("%s: component %s is not placed" % (path, words[1]))
        components.append((words[1].replace("\\", ""), words[2], int(place.group(1)) / units,
                           int(place.group(2)) / units, place.group(3)))
    if len(components) != int(section.group(1)):
        fail("%s: %d components read of %s" % (path, len(components), section.group(1)))
    return {
        "design": design.group(1),
        "die": [int(value) / units for value in die.groups()],
        "components": components,
        "tie_nets": TIE_NET.findall(nets.group(2)),
    }


def read_plan(path):
    with open(path) as source:
        text = source.read()
    block = re.search(r"^set spare_clusters \{(.*?)^\}", text, re.S | re.M)
    if not block:
        fail("%s has no spare_clusters" % path)
    clusters = {}
    for line in block.group(1).strip().splitlines():
        match = re.fullmatch(r"\s*\{(\d+) (-?[\d.]+) (-?[\d.]+) ([01]) ([01])\}\s*", line)
        if not match:
            fail("%s: cannot read cluster line '%s'" % (path, line.strip()))
        clusters[int(match.group(1))] = (float(match.group(2)), float(match.group(3)), match.group(4) == "1",
                                         match.group(5) == "1")
    return clusters


def read_plan_log(path, level, plan, radius):
    """The planner's reason for each cluster and its count of cells beyond the radius, held to plan.tcl."""
    if not os.path.isfile(path):
        fail("%s: no planner log %s" % (level, path))
    reasons = {}
    summary = None
    with open(path) as source:
        for line in source:
            line = line.rstrip("\n")
            cluster = PLAN_LINE.fullmatch(line)
            total = PLAN_SUMMARY.fullmatch(line)
            if cluster:
                name, index, x, y, kind, bare, reason = cluster.groups()
                index = int(index)
                if name != level or index not in plan:
                    fail("%s: planner log line '%s' names no cluster of plan.tcl" % (level, line))
                centre_x, centre_y, dense, flops = plan[index]
                if abs(float(x) - centre_x) > 0.051 or abs(float(y) - centre_y) > 0.051 or (kind == "dense") != dense \
                        or bool(bare) == flops:
                    fail("%s: planner log puts cluster %d at (%s, %s), %s%s, and plan.tcl at (%.3f, %.3f), %s%s"
                         % (level, index, x, y, kind, bare or "", centre_x, centre_y,
                            "dense" if dense else "standard", "" if flops else " without flops"))
                reasons[index] = reason
            elif total:
                summary = total.groups()
            elif re.fullmatch(r"spare_plan: %s \d+ centres added where the grid reaches no allowed place" % re.escape(level), line):
                continue
            elif line.strip():
                fail("%s: cannot read planner log line '%s'" % (level, line))
    if summary is None or summary[0] != level:
        fail("%s: planner log has no summary line for the level" % level)
    if sorted(reasons) != sorted(plan) or int(summary[1]) != len(plan):
        fail("%s: planner log gives %d clusters and plan.tcl %d" % (level, len(reasons), len(plan)))
    if abs(float(summary[6]) - radius) > 0.05:
        fail("%s: planner log measures to %s um, and eco/reserve.toml asks for %.1f um" % (level, summary[6], radius))
    return reasons, {"equivalents": int(summary[2]), "beyond": int(summary[4]), "cells": int(summary[5])}


def read_report(path):
    figures = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                fail("%s: cannot read line '%s'" % (path, line.rstrip()))
            figures[fields[0]] = fields[1]
    return figures


def read_cell_counts(path):
    counts = collections.Counter()
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines or lines[0] != "master\tcount":
        fail("%s has no header" % path)
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 2 or not fields[1].isdigit():
            fail("%s: cannot read line '%s'" % (path, line))
        counts[fields[0]] += int(fields[1])
    return counts


def read_def_design(directory):
    with open(os.path.join(directory, "final.def")) as source:
        for line in source:
            match = re.match(r"DESIGN (\S+) ;", line)
            if match:
                return match.group(1)
    fail("no DESIGN in %s" % directory)


def level_map(directory, sizes, reserve, reach, radius):
    layout = read_def(os.path.join(directory, "final.def"))
    plan = read_plan(os.path.join(directory, "plan.tcl"))
    report = read_report(os.path.join(directory, "reports", "spares.txt"))
    counts = read_cell_counts(os.path.join(directory, "reports", "spares.cells.tsv"))
    level = layout["design"]
    reasons, planner = read_plan_log(os.path.join(directory, "spare_plan.log"), level, plan, radius)

    # components by role
    clusters = {index: {"spares": [], "ties": []} for index in plan}
    cells = []
    registers = []
    blocks = []
    instances = 0
    cell_area = 0.0
    decap_cells = 0
    decap_area = 0.0
    reserve_masters = collections.Counter()
    for name, master, x, y, orient in layout["components"]:
        if master not in sizes:
            fail("%s: no size for %s" % (level, master))
        width, height = sizes[master]
        if orient in ROTATED:
            width, height = height, width
        if master.startswith("DECAP"):
            decap_cells += 1
            decap_area += width * height
        if master.startswith(PHYSICAL_ONLY):
            continue
        instances += 1
        if height > 1.0:
            blocks.append((name, master, x, y, orient))
            continue
        cell_area += width * height
        box = (x, y, x + width, y + height)
        match = SPARE.match(name)
        if match:
            index = int(match.group(1))
            if index not in clusters:
                fail("%s: %s belongs to no cluster of the plan" % (level, name))
            clusters[index]["ties" if match.group(2) == "tie" else "spares"].append((master, box))
            reserve_masters[master] += 1
        else:
            cells.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
            if REGISTER.match(master):
                registers.append(cells[-1])

    # every cluster's spares and ties, and the farthest spare from its centre
    content = collections.Counter({entry["master"]: entry["count"] for entry in reserve["cluster"]})
    register_points = numpy.array(registers).reshape(-1, 2)
    rows = []
    extremes = []
    for index, (centre_x, centre_y, dense, flops) in sorted(plan.items()):
        spares = clusters[index]["spares"]
        ties = clusters[index]["ties"]
        if not spares or not ties:
            fail("%s: cluster %d has %d spares and %d tie cells" % (level, index, len(spares), len(ties)))

        # the plan's cells once or twice, less the flops where no register is near the centre
        held = collections.Counter(master for master, _ in spares)
        wanted = collections.Counter({master: count * (2 if dense else 1) for master, count in content.items()
                                      if flops or not REGISTER.match(master)})
        if held != wanted:
            fail("%s: cluster %d holds %s against the plan" % (level, index, ", ".join(
                "%+d %s" % (held[master] - wanted[master], master)
                for master in sorted(set(held) | set(wanted)) if held[master] != wanted[master])))
        if any(master != reserve["tie"] for master, _ in ties):
            fail("%s: cluster %d has a tie cell other than %s" % (level, index, reserve["tie"]))
        nearest = float((numpy.abs(register_points[:, 0] - centre_x) + numpy.abs(register_points[:, 1] - centre_y)).min()) \
            if len(register_points) else numpy.inf
        if nearest > radius + 0.01 if flops else nearest < radius - 0.01:
            fail("%s: cluster %d %s flops, and its nearest register of the level is %.2f um from its centre"
                 % (level, index, "holds" if flops else "holds no", nearest))
        boxes = [box for _, box in spares + ties]
        centres = numpy.array([((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for _, box in spares])
        farthest = float((numpy.abs(centres[:, 0] - centre_x) + numpy.abs(centres[:, 1] - centre_y)).max())
        u = centres[:, 0] + centres[:, 1]
        v = centres[:, 0] - centres[:, 1]
        extremes.append((u.min(), u.max(), v.min(), v.max()))
        rows.append({
            "index": index, "x": centre_x, "y": centre_y, "dense": dense, "reason": reasons[index],
            "box": (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)),
            "farthest": farthest, "spares": len(spares), "ties": len(ties),
            "flops": sum(count for master, count in held.items() if REGISTER.match(master)),
            "area": sum(sizes[master][0] * sizes[master][1] for master, _ in spares + ties),
        })

    # distance from each cell's centre to the farthest spare of its best cluster; in manhattan distance
    # the farthest point of a set is one of its extremes in x + y or x - y
    points = numpy.array(cells)
    u = points[:, 0] + points[:, 1]
    v = points[:, 0] - points[:, 1]
    worst = numpy.full(len(points), numpy.inf)
    for u_min, u_max, v_min, v_max in extremes:
        to_all = numpy.maximum.reduce([u - u_min, u_max - u, v - v_min, v_max - v])
        worst = numpy.minimum(worst, to_all)
    beyond = int((worst > reach).sum())

    summary = {
        "level": level, "die": layout["die"], "rows": rows, "blocks": blocks, "instances": instances,
        "cell_area": cell_area, "spares": sum(row["spares"] for row in rows), "ties": sum(row["ties"] for row in rows),
        "reserve_area": sum(row["area"] for row in rows), "cells": len(cells), "beyond": beyond,
        "equivalents": sum(2 if row["dense"] else 1 for row in rows), "planner": planner, "report": report,
        "decap_cells": decap_cells, "decap_area": decap_area, "tie_nets": len(layout["tie_nets"]),
    }

    # the planner, the stage's report and the layout must tell the same story
    if planner["equivalents"] != summary["equivalents"]:
        fail("%s: the planner gives %d cluster equivalents and plan.tcl %d"
             % (level, planner["equivalents"], summary["equivalents"]))
    expected = {
        "clusters": len(rows), "spares": summary["spares"], "tie_cells": summary["ties"],
        "end_instances": instances, "decap_cells": decap_cells,
    }
    needed = ["period_ps", "start_setup_ps", "setup_ps", "start_hold_ps", "hold_ps", "start_instances",
              "spare_area_um2", "decap_area_um2", "decap_taken_out", "moved", "removed", "resized",
              "nets_rerouted", "drc_violations", "antenna_violations"]
    for key in list(expected) + needed:
        if key not in report:
            fail("%s: spares.txt has no %s" % (level, key))
        try:
            float(report[key])
        except ValueError:
            fail("%s: %s is '%s' in spares.txt" % (level, key, report[key]))
    for key, value in expected.items():
        if int(report[key]) != value:
            fail("%s: %s is %s in spares.txt and %d in final.def" % (level, key, report[key], value))
    for key, value in (("spare_area_um2", summary["reserve_area"]), ("decap_area_um2", decap_area)):
        if abs(float(report[key]) - value) > 0.01:
            fail("%s: %s is %s in spares.txt and %.2f in final.def" % (level, key, report[key], value))
    if counts != reserve_masters:
        differences = ["%s %d and %d" % (master, counts[master], reserve_masters[master])
                       for master in sorted(set(counts) | set(reserve_masters)) if counts[master] != reserve_masters[master]]
        fail("%s: spares and tie cells by master differ in spares.cells.tsv and final.def, %s"
             % (level, ", ".join(differences)))
    if summary["tie_nets"] != summary["ties"] or int(report["nets_rerouted"]) < summary["tie_nets"]:
        fail("%s: %d tie nets in final.def for %d tie cells, and %s nets rerouted in spares.txt"
             % (level, summary["tie_nets"], summary["ties"], report["nets_rerouted"]))
    return summary


def spare_reach(plan, period):
    """Each gate spare's reach from eco/spare_reach.py, which must find the plan's reach within all of them."""
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "eco", "spare_reach.py")
    run = subprocess.run([sys.executable, script, "--check", "--plan", plan, "--period-ps", period],
                         capture_output=True, text=True)
    spares = []
    summary = None
    for line in run.stdout.splitlines():
        spare = REACH_LINE.fullmatch(line)
        total = REACH_SUMMARY.fullmatch(line)
        failed = REACH_FAIL.fullmatch(line)
        if spare:
            spares.append(spare.groups())
        elif total:
            summary = total.groups()
        elif failed:
            fail("the reach derivation says %s" % failed.group(1))
        elif line.strip():
            fail("cannot read reach line '%s'" % line)
    if run.returncode != 0 or not spares or summary is None:
        fail("the reach derivation gave exit code %d and %d spares%s" % (
            run.returncode, len(spares), ", " + run.stderr.strip()[-300:] if run.stderr.strip() else ""))
    return spares, summary


def number(value, digits=0):
    return "{:,.{}f}".format(value, digits)


def slack(value):
    return "%+.1f" % float(value)


def table(lines, title, header, body):
    lines.append(".. list-table:: " + title)
    lines.append("   :header-rows: 1")
    lines.append("")
    for row in [header] + body:
        first = True
        for cell in row:
            lines.append(("   * - " if first else "     - ") + cell)
            first = False
    lines.append("")


# the documents include the output part by part, from one of these markers to the next
def part(lines, name):
    lines.append(".. part: " + name)
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="+", help="a level's layout folder, with final.def, plan.tcl, spare_plan.log "
                        "and reports/spares.txt")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef"))
    parser.add_argument("--plan", default="eco/reserve.toml")
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", default="1.2", help="the release that the layouts are of")
    args = parser.parse_args()

    with open(args.plan, "rb") as stream:
        reserve = tomllib.load(stream)
    reach = reserve["reach_um"]
    radius = reach - reserve["cluster_spread_um"]
    lefs = sorted(glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")) + glob.glob(os.path.join(args.lef_dir, "fakeram7_*.lef")))
    if not lefs:
        fail("no cell views in %s" % args.lef_dir)
    sizes = lef_sizes(lefs)

    # partitions first, so that the top finds their outlines
    levels = []
    for directory in args.layouts:
        if not os.path.isfile(os.path.join(directory, "final.def")):
            fail("no final.def in %s" % directory)
    for directory in sorted(args.layouts, key=lambda path: read_def_design(path) == "sch_top"):
        summary = level_map(directory, sizes, reserve, reach, radius)
        sizes[summary["level"]] = (summary["die"][2] - summary["die"][0], summary["die"][3] - summary["die"][1])
        levels.append(summary)
    periods = {level["report"]["period_ps"] for level in levels}
    if len(periods) != 1:
        fail("the levels were timed at different periods, %s ps" % ", ".join(sorted(periods)))

    spares, shortest = spare_reach(args.plan, periods.pop())

    command = "python3 scripts/spare_map.py " + " ".join(shlex.quote(word) for word in sys.argv[1:])
    lines = [
        ".. Generated by scripts/spare_map.py from the final layouts of release %s and eco/spare_reach.py, do not edit."
        % args.release,
        ".. Command: " + command,
        "",
    ]

    part(lines, "reach")
    table(lines, "Reach of each gate spare for a detour of %s ps at SS, from ``eco/spare_reach.py``" % spares[0][3], [
        "Spare", "Slowest input", "Reach (um)",
    ], [["``%s``" % master, pin, length] for master, pin, length, _ in spares])

    part(lines, "stage")
    report_rows = [
        ("instances before and after", lambda level, report: "%s and %s" % (
            number(int(report["start_instances"])), number(int(report["end_instances"])))),
        ("spares and tie cells added", lambda level, report: "%d and %d" % (level["spares"], level["ties"])),
        ("decap cells", lambda level, report: number(level["decap_cells"])),
        ("cells moved, removed, resized", lambda level, report: "%s, %s, %s" % (
            report["moved"], report["removed"], report["resized"])),
        ("nets routed or rerouted, tie nets among them", lambda level, report: "%s, %d" % (
            report["nets_rerouted"], level["tie_nets"])),
        ("router violations, antenna violations", lambda level, report: "%s, %s" % (
            report["drc_violations"], report["antenna_violations"])),
        ("setup at SS, before and after", lambda level, report: "%s, %s" % (
            slack(report["start_setup_ps"]), slack(report["setup_ps"]))),
        ("hold at FF, before and after", lambda level, report: "%s, %s" % (
            slack(report["start_hold_ps"]), slack(report["hold_ps"]))),
    ]
    table(lines, "What the stage did, fill, decap and taps left out (ps)",
          ["Figure"] + ["``%s``" % level["level"] for level in levels],
          [[label] + [figure(level, level["report"]) for level in levels] for label, figure in report_rows])

    part(lines, "summary")
    table(lines, "ECO reserve of each level, fill, decap and taps left out", [
        "Level", "Clusters (dense)", "Cluster equivalents", "Spares, tie cells", "Share of instances",
        "Area", "Share of cell area", "Cells beyond %.0f um" % reach,
    ], [[
        "``%s``" % level["level"],
        "%d (%d)" % (len(level["rows"]), sum(row["dense"] for row in level["rows"])),
        "%d" % level["equivalents"],
        "%d, %d" % (level["spares"], level["ties"]),
        "%.2f%% of %s" % (100.0 * (level["spares"] + level["ties"]) / level["instances"], number(level["instances"])),
        "%.2f um2" % level["reserve_area"],
        "%.2f%% of %s um2" % (100.0 * level["reserve_area"] / level["cell_area"], number(level["cell_area"], 1)),
        "%s of %s" % (number(level["beyond"]), number(level["cells"])),
    ] for level in levels])

    part(lines, "map")
    for level in levels:
        where = "in the partition's own coordinates" if level["level"] != "sch_top" else "in the die's coordinates"
        table(lines, "Clusters of ``%s``, %s (um)" % (level["level"], where), [
            "Cluster", "Kind", "Centre", "Box of its spares and tie cells", "Farthest spare from the centre", "Contents",
        ], [[
            "%d" % row["index"],
            "dense" if row["dense"] else "standard",
            "%.3f, %.3f" % (row["x"], row["y"]),
            "%.3f, %.3f to %.3f, %.3f" % row["box"],
            "%.2f" % row["farthest"],
            "%d spares with %s, %d tie cells" % (
                row["spares"], "%d flops" % row["flops"] if row["flops"] else "no flops", row["ties"]),
        ] for row in level["rows"]])

    for level in levels:
        if level["blocks"] and level["level"] == "sch_top":
            table(lines, "Partitions of ``sch_top``, lower-left corner in the die's coordinates (um)", [
                "Instance", "Partition", "Origin", "Orientation",
            ], [[
                "``%s``" % name, "``%s``" % master, "%.3f, %.3f" % (x, y), orient,
            ] for name, master, x, y, orient in sorted(level["blocks"]) if master.startswith("sch_")])

    part(lines, "clusters")
    for level in levels:
        table(lines, LEVEL_NAMES.get(level["level"], "``%s``" % level["level"]), [
            "Cluster", "x (um)", "y (um)", "Kind", "Spare flops", "Placed for",
        ], [[
            "%d" % row["index"], "%.3f" % row["x"], "%.3f" % row["y"],
            "dense" if row["dense"] else "standard",
            "%d" % row["flops"] if row["flops"] else "none",
            "reach" if row["reason"] == "reach" else "the level's share" if row["reason"] == "share"
            else "``%s``" % row["reason"],
        ] for row in level["rows"]])
    table(lines, "Cells beyond %.0f um of every cluster's centre, as the planner counts them" % radius, [
        "Level", "Cells beyond",
    ], [[
        "``%s``" % level["level"],
        "%s of %s" % (number(level["planner"]["beyond"]), number(level["planner"]["cells"])),
    ] for level in levels])

    part(lines, "decap")
    table(lines, "Decap", [
        "Level", "Decap cells", "Decap area", "Taken out after the rule check",
    ], [[
        "``%s``" % level["level"],
        number(level["decap_cells"]),
        "%s um2" % number(level["decap_area"], 2),
        level["report"]["decap_taken_out"],
    ] for level in levels])

    with open(args.out, "w") as out:
        out.write("\n".join(lines).rstrip("\n") + "\n")
    print("spare_map: shortest reach %s um (%s), the plan holds %s um" % shortest)
    for level in levels:
        print("spare_map: %s %d clusters, %d spares, %d tie cells, %d of %d cells beyond %.1f um" % (
            level["level"], len(level["rows"]), level["spares"], level["ties"], level["beyond"], level["cells"], reach))


if __name__ == "__main__":
    main()
