#!/usr/bin/env python3
"""Give the top's first cluster that has no flops the cluster's three spare flops, far from every register."""

import collections
import re
import sys

source, target = sys.argv[1:3]
with open(source) as stream:
    lines = stream.readlines()
place = re.compile(r"^\s+- spare_c(\d+)_(\S+?)_\d+ (\S+) \+ PLACED \( (-?\d+) (-?\d+) \) (\w+) ;")
kinds = collections.defaultdict(set)
first = {}
for number, line in enumerate(lines):
    match = place.match(line)
    if match:
        kinds[int(match.group(1))].add(match.group(2))
        first.setdefault(int(match.group(1)), (number, match))
bare = sorted(index for index, held in kinds.items() if "SDFHx1" not in held)
if not bare:
    sys.exit("no cluster without flops in %s" % source)
number, match = first[bare[0]]
added = ["    - spare_c%d_SDFHx1_%d SDFHx1_ASAP7_75t_R + PLACED ( %s %s ) %s ;\n"
         % (bare[0], copy, match.group(4), match.group(5), match.group(6)) for copy in range(3)]
lines[number + 1:number + 1] = added
with open(target, "w") as stream:
    stream.writelines(lines)
