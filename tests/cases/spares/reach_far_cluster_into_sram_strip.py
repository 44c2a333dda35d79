#!/usr/bin/env python3
"""Move the channel's cluster farthest from its SRAM, spares and tie cells, into the strip on the SRAM's pin side."""

import collections
import re
import sys

# into the 6.5 um strip west of the SRAM, clear of the die edge above it
OFFSET_UM = (-3.0, -1.5)

source, target = sys.argv[1:3]
with open(source) as stream:
    text = stream.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
sram = re.search(r"^\s+- \S+ fakeram\S* \+ FIXED \( (-?\d+) (-?\d+) \)", text, re.M)
place = re.compile(r"^(\s+- spare_c(\d+)_\S+ \S+ \+ PLACED \( )(-?\d+) (-?\d+)( \))", re.M)
clusters = collections.defaultdict(list)
for match in place.finditer(text):
    clusters[int(match.group(2))].append((int(match.group(3)), int(match.group(4))))
if sram is None or not clusters:
    sys.exit("no SRAM or no spare cluster in %s" % source)

corner = (int(sram.group(1)), int(sram.group(2)))


def distance(members):
    return sum(abs(x - corner[0]) + abs(y - corner[1]) for x, y in members) / len(members)


moved = max(clusters, key=lambda index: distance(clusters[index]))
shift_x = corner[0] + round(OFFSET_UM[0] * units) - min(x for x, _ in clusters[moved])
shift_y = corner[1] + round(OFFSET_UM[1] * units) - min(y for _, y in clusters[moved])


def shifted(match):
    if int(match.group(2)) != moved:
        return match.group(0)
    return "%s%d %d%s" % (match.group(1), int(match.group(3)) + shift_x, int(match.group(4)) + shift_y, match.group(5))


text = place.sub(shifted, text)
with open(target, "w") as stream:
    stream.write(text)
