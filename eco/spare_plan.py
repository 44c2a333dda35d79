#!/usr/bin/env python3
"""Place the ECO reserve's clusters of one level on its routed layout, as the ECO reserve rules ask."""

import argparse
import fnmatch
import math
import sys
import tomllib

import numpy

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
REGISTERS = ("SDF", "DFF")
# candidate centres lie on a grid of this pitch, or a coarser one on a large die
GRID_UM = 1.0
CANDIDATES_MAX = 8000
# cluster search
MAX_CLUSTERS = 40
SEEDS = 8
SETTLE_ROUNDS = 30
CANDIDATE_SHORTLIST = 60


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
    """Die box and (name, master, x, y) of every placed component, in microns."""
    units = 1000.0
    die = None
    components = []
    in_components = False
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if not in_components:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                    die = [value / units for value in numbers[:4]]
                elif words[0] == "COMPONENTS":
                    in_components = True
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            for word in words:
                if word == ";":
                    if len(statement) > 2 and statement[0] == "-":
                        for index, token in enumerate(statement):
                            if token in ("PLACED", "FIXED", "COVER") and index + 3 < len(statement):
                                x = float(statement[index + 2]) / units
                                y = float(statement[index + 3]) / units
                                components.append((statement[1].replace("\\", ""), statement[2], x, y))
                                break
                    statement = []
                else:
                    statement.append(word)
    if die is None:
        sys.exit("spare_plan: no DIEAREA in " + path)
    return die, components


def seed_clusters(distance, nearest, reachable, count, seed):
    """Farthest-first choice of count candidates, from a random first cell."""
    generator = numpy.random.default_rng(seed)
    nearest = numpy.where(reachable, nearest, 0)
    chosen = []
    for number in range(count):
        if number == 0 and seed > 0:
            cell = generator.choice(numpy.flatnonzero(reachable))
        else:
            cell = int(nearest.argmax())
        index = int(distance[:, cell].argmin())
        chosen.append(index)
        nearest = numpy.minimum(nearest, distance[index])
    return chosen


def settle_clusters(distance, places, points, fixed_nearest, reachable, chosen):
    """Move each chosen centre to the candidate that best serves the cells nearest to it."""
    def worst_of(chosen):
        nearest = fixed_nearest.copy()
        for index in chosen:
            nearest = numpy.minimum(nearest, distance[index])
        return float(nearest[reachable].max()) if reachable.any() else 0.0

    worst = worst_of(chosen)
    for _ in range(SETTLE_ROUNDS):
        if not chosen:
            break
        own = numpy.stack([distance[index] for index in chosen])
        owner = own.argmin(axis=0)
        served = (own.min(axis=0) < fixed_nearest) & reachable
        moved = list(chosen)
        for slot in range(len(chosen)):
            members = served & (owner == slot)
            if not members.any():
                continue
            # minimax centre in manhattan distance, through the rotated coordinates
            u = points[members, 0] + points[members, 1]
            v = points[members, 0] - points[members, 1]
            middle_u = (u.min() + u.max()) / 2
            middle_v = (v.min() + v.max()) / 2
            target = ((middle_u + middle_v) / 2, (middle_u - middle_v) / 2)
            near = numpy.abs(places[:, 0] - target[0]) + numpy.abs(places[:, 1] - target[1])
            shortlist = numpy.argsort(near)[:CANDIDATE_SHORTLIST]
            moved[slot] = int(min(shortlist, key=lambda index: distance[index, members].max()))
        new_worst = worst_of(moved)
        if new_worst >= worst:
            break
        chosen, worst = moved, new_worst
    return chosen, worst


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the routed layout that the ECO starts from")
    parser.add_argument("--lef", action="append", required=True, help="cell, macro and partition views, for sizes")
    parser.add_argument("--plan", default="eco/reserve.toml")
    parser.add_argument("--out", required=True, help="cluster places, as Tcl for the ECO stage")
    parser.add_argument("--exact-reach", action="store_true",
                        help="also offer, for each cell that no grid point reaches, the allowed centre nearest to it")
    args = parser.parse_args()

    with open(args.plan, "rb") as stream:
        plan = tomllib.load(stream)
    level_plan = plan["level"][args.level]
    reach = plan["reach_um"]
    radius = reach - plan["cluster_spread_um"]

    sizes = lef_sizes(args.lef)
    die, components = read_def(args.def_path)
    missing = sorted({master for _, master, _, _ in components if master not in sizes})
    if missing:
        sys.exit("spare_plan: no size for %s" % ", ".join(missing[:5]))

    # standard cells by centre, registers apart, and keep-outs around macros and partitions
    cells = []
    registers = []
    keepouts = []
    for name, master, x, y in components:
        width, height = sizes[master]
        if height > 1.0:
            if master.startswith("sch_"):
                margin = plan["partition_keepout_um"]
                keepouts.append((x - margin, y - margin, x + width + margin, y + height + margin))
            else:
                # the SRAMs' pins and their hold-buffer strip face west
                halo = plan["macro_halo_um"]
                keepouts.append((x - plan["macro_pin_side_um"], y - halo, x + width + halo, y + height + halo))
        elif not master.startswith(PHYSICAL_ONLY):
            cells.append((name, x + width / 2, y + height / 2))
            if master.startswith(REGISTERS):
                registers.append((x + width / 2, y + height / 2))
    # the edge bands join the keep-outs, which the stage blocks while it places the spares
    edge = plan["edge_keepout_um"]
    keepouts += [(die[0], die[1], die[2], die[1] + edge), (die[0], die[3] - edge, die[2], die[3]),
                 (die[0], die[1], die[0] + edge, die[3]), (die[2] - edge, die[1], die[2], die[3])]
    margin = plan["centre_margin_um"]
    allowed_box = (die[0] + edge + margin, die[1] + edge + margin, die[2] - edge - margin, die[3] - edge - margin)

    def allowed(point):
        x, y = point
        if not (allowed_box[0] <= x <= allowed_box[2] and allowed_box[1] <= y <= allowed_box[3]):
            return False
        return not any(box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin
                       for box in keepouts)

    grid = max(GRID_UM, math.sqrt((allowed_box[2] - allowed_box[0]) * (allowed_box[3] - allowed_box[1]) / CANDIDATES_MAX))
    candidates = []
    x = allowed_box[0]
    while x <= allowed_box[2]:
        y = allowed_box[1]
        while y <= allowed_box[3]:
            if allowed((x, y)):
                candidates.append((x, y))
            y += grid
        x += grid
    if not candidates:
        sys.exit("spare_plan: no place for a cluster in %s" % args.level)

    # a coarse grid can miss the one allowed centre that reaches a cell near an edge or a keep-out, which
    # the reserve check finds in the continuous plane
    if args.exact_reach:
        grid_places = numpy.array(candidates, dtype=numpy.float32)
        added = 0
        for _, cx, cy in cells:
            if (numpy.abs(grid_places[:, 0] - cx) + numpy.abs(grid_places[:, 1] - cy) <= radius).any():
                continue
            # the nearest allowed point lies on the cell's own line or at a corner of the edges and keep-outs
            step = margin + 1e-3
            xs = {min(max(cx, allowed_box[0] + 1e-3), allowed_box[2] - 1e-3)}
            ys = {min(max(cy, allowed_box[1] + 1e-3), allowed_box[3] - 1e-3)}
            for box in keepouts:
                xs.update((box[0] - step, box[2] + step))
                ys.update((box[1] - step, box[3] + step))
            tries = [(x, y) for x in xs if abs(x - cx) <= radius for y in ys
                     if abs(x - cx) + abs(y - cy) <= radius and allowed((x, y))]
            if not tries:
                continue
            best = min(tries, key=lambda point: manhattan(point, (cx, cy)))
            if manhattan(best, (cx, cy)) <= radius:
                candidates.append(best)
                added += 1
        print("spare_plan: %s %d centres added where the grid reaches no allowed place" % (args.level, added))

    points = numpy.array([(cx, cy) for _, cx, cy in cells], dtype=numpy.float32)
    places = numpy.array(candidates, dtype=numpy.float32)
    # distance from every candidate centre to every cell
    distance = (numpy.abs(places[:, None, 0] - points[None, :, 0]) + numpy.abs(places[:, None, 1] - points[None, :, 1]))
    nearest = numpy.full(len(points), numpy.inf, dtype=numpy.float32)
    clusters = []

    def add(index, dense, reason):
        clusters.append({"x": candidates[index][0], "y": candidates[index][1], "dense": dense, "reason": reason})
        numpy.minimum(nearest, distance[index], out=nearest)

    # dense clusters at the middle of the logic where late changes are likeliest
    for pattern in level_plan["dense"]:
        members = [(cx, cy) for name, cx, cy in cells if fnmatch.fnmatchcase(name, pattern)]
        if not members:
            sys.exit("spare_plan: no cell matches %s" % pattern)
        xs = sorted(point[0] for point in members)
        ys = sorted(point[1] for point in members)
        middle = (xs[len(xs) // 2], ys[len(ys) // 2])
        add(min(range(len(candidates)), key=lambda index: manhattan(candidates[index], middle)), True, pattern)

    # standard clusters: the fewest that bring every cell that a cluster can reach within the radius,
    # each moved to the middle of the cells nearest to it until the farthest of those stops improving
    reachable = (distance <= radius).any(axis=0)
    fixed = len(clusters)
    fixed_nearest = nearest.copy()
    for count in range(0, MAX_CLUSTERS):
        best = None
        for seed in range(SEEDS):
            chosen = seed_clusters(distance, fixed_nearest, reachable, count, seed)
            chosen, worst = settle_clusters(distance, places, points, fixed_nearest, reachable, chosen)
            if best is None or worst < best[1]:
                best = (chosen, worst)
        if best[1] <= radius:
            break
    for index in best[0]:
        add(index, False, "reach")

    # the rest of the level's share, where it shortens the distances most
    while sum(2 if cluster["dense"] else 1 for cluster in clusters) < level_plan["equivalents"]:
        add(int(numpy.maximum(numpy.minimum(nearest, 4 * reach)[None, :] - distance, 0).sum(axis=1).argmax()), False, "share")

    # spare flops only where a register of the level, and so a leaf of its clock tree and a chain, lies
    # within reach of every spare
    for cluster in clusters:
        cluster["flops"] = any(manhattan((cluster["x"], cluster["y"]), point) <= radius for point in registers)

    beyond = [cells[index][0] for index in numpy.flatnonzero(nearest > radius)]
    equivalents = sum(2 if cluster["dense"] else 1 for cluster in clusters)
    with open(args.out, "w") as out:
        out.write("# written by eco/spare_plan.py from %s and %s\n" % (args.plan, args.def_path))
        out.write("set spare_tie %s\n" % plan["tie"])
        out.write("set spare_cluster_cells {%s}\n" % " ".join(
            "{%s %d}" % (entry["master"], entry["count"]) for entry in plan["cluster"]))
        out.write("set spare_keepouts {\n")
        for box in keepouts:
            out.write("  {%.3f %.3f %.3f %.3f}\n" % box)
        out.write("}\n")
        out.write("set spare_clusters {\n")
        for index, cluster in enumerate(clusters):
            out.write("  {%d %.3f %.3f %d %d}\n" % (index, cluster["x"], cluster["y"], cluster["dense"], cluster["flops"]))
        out.write("}\n")
    for index, cluster in enumerate(clusters):
        print("spare_plan: %s cluster %d at (%.1f, %.1f), %s%s, for %s" % (
            args.level, index, cluster["x"], cluster["y"], "dense" if cluster["dense"] else "standard",
            "" if cluster["flops"] else " without flops", cluster["reason"]))
    print("spare_plan: %s %d clusters, %d equivalents of %d planned; %d of %d cells beyond %.1f um of a cluster's centre" % (
        args.level, len(clusters), equivalents, level_plan["equivalents"], len(beyond), len(points), radius))


if __name__ == "__main__":
    main()
