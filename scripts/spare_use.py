#!/usr/bin/env python3
"""Write the spare map of a metal-only release: the spares that its fix uses and what each level has left."""
import argparse
import collections
import csv
import os
import re
import shlex
import sys

SPARE = re.compile(r"spare_c(\d+)_(\w+?)_(\d+)$")
NET = re.compile(r"^\s*- (\S+)(.*?);", re.S | re.M)
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
# the output pins of the reserve's gates and flops
OUTPUTS = {"Y", "QN"}


def fail(message):
    sys.exit("spare_use: " + message)


def read_layout(path):
    """Each spare's master, and the nets that each spare pin is on."""
    with open(path) as source:
        text = source.read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not (design and components and nets):
        fail("%s lacks DESIGN, COMPONENTS or NETS" % path)
    masters = {}
    for statement in components.group(1).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-" and SPARE.match(words[1]):
            masters[words[1]] = words[2]
    pins = collections.defaultdict(dict)
    for match in NET.finditer(nets.group(1)):
        for inst, pin in CONNECTION.findall(match.group(2).split("+ ROUTED")[0]):
            if inst in masters:
                pins[inst][pin] = match.group(1)
    return design.group(1), masters, pins


def table(lines, title, header, rows):
    lines += [".. list-table:: " + title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines += ["     - " + cell for cell in row[1:]]
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="FINAL.def",
                        help="a level's final layout; the one with --gates is the changed level")
    parser.add_argument("--gates", required=True, help="the fix's gate map (reports/metal.gates.tsv)")
    parser.add_argument("--moves", required=True, help="the loads that the fix moved (reports/metal.moves.tsv)")
    parser.add_argument("--release", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.gates) as source:
        gates = list(csv.DictReader(source, delimiter="\t"))
    with open(arguments.moves) as source:
        moves = list(csv.DictReader(source, delimiter="\t"))
    if not gates or not {"gate", "function", "spare", "master", "cluster", "farthest_pin_um", "output_net"} <= set(gates[0]):
        fail("%s is no gate map" % arguments.gates)

    levels = [read_layout(path) for path in arguments.level]
    changed = [level for level in levels if level[0] == "sch_top"]
    if len(changed) != 1:
        fail("no single sch_top among the layouts")
    _, masters, pins = changed[0]

    # every gate of the map is a spare of the layout that drives the map's net
    gate_rows = []
    used = collections.Counter()
    for gate in gates:
        spare = gate["spare"]
        if spare not in masters:
            fail("%s of gate %s is no spare of the top" % (spare, gate["gate"]))
        if "_tie_" in spare:
            if gate["output_net"] not in pins[spare].values():
                fail("tie cell %s is not on %s" % (spare, gate["output_net"]))
        else:
            used[int(SPARE.match(spare).group(1))] += 1
            nets = set(pins[spare].values())
            if gate["output_net"] not in nets:
                fail("%s does not drive %s" % (spare, gate["output_net"]))
        gate_rows.append(["``%s``" % gate["gate"], gate["function"], "``%s``" % spare, "``%s``" % masters[spare],
                          gate["cluster"], gate["farthest_pin_um"]])

    # spares left at each level, by cluster
    left_rows = []
    for design, level_masters, level_pins in levels:
        clusters = collections.Counter()
        for name in level_masters:
            if "_tie_" not in name:
                clusters[int(SPARE.match(name).group(1))] += 1
        driving = collections.Counter()
        for name in level_masters:
            if "_tie_" in name:
                continue
            if set(level_pins[name]) & OUTPUTS:
                driving[int(SPARE.match(name).group(1))] += 1
        if design != "sch_top" and driving:
            fail("%s: %d spares drive a net, but the fix changes only the top" % (design, sum(driving.values())))
        if design == "sch_top" and driving != used:
            fail("the top's spares that drive a net differ from the gate map: %s against %s" % (dict(driving), dict(used)))
        total = sum(clusters.values())
        busy = sum(driving.values())
        by_cluster = ", ".join("%d in %d" % (driving[index], index) for index in sorted(driving)) or "none"
        left_rows.append(["``%s``" % design, "%d" % len(clusters), "%d" % total, by_cluster, "%d" % (total - busy)])

    joined = collections.Counter(move["signal"] for move in moves)
    move_rows = [["``%s``" % signal, "%d" % count,
                  ", ".join(sorted({"``%s``" % move["pin"] for move in moves if move["signal"] == signal})[:4])]
                 for signal, count in sorted(joined.items())]

    command = "python3 scripts/spare_use.py " + " ".join(shlex.quote(word) for word in sys.argv[1:])
    lines = [
        ".. Generated by scripts/spare_use.py from the final layouts of release %s and its gate map, do not edit."
        % arguments.release,
        ".. Command: " + command,
        "",
        ".. part: gates",
        "",
    ]
    table(lines, "Gates of the fix and the spares that they are (reach in um)",
          ["Gate", "Function", "Spare", "Master", "Cluster", "Farthest net"], gate_rows)
    lines += [".. part: moves", ""]
    table(lines, "Loads moved to each new signal",
          ["Signal", "Loads", "Such as"], move_rows)
    lines += [".. part: left", ""]
    table(lines, "Spares of each level after release %s" % arguments.release,
          ["Level", "Clusters", "Spares", "Used, by cluster", "Left"], left_rows)
    with open(arguments.out, "w") as target:
        target.write("\n".join(lines))
    print("spare_use: %d gates on %d spares, %d loads moved" % (len(gates), sum(used.values()), len(moves)))


if __name__ == "__main__":
    main()
