#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a placed netlist and check each chain's length."""

import argparse
import glob
import os
import re
import subprocess
import sys

from xprop import MACRO_MODELS, ROOT, CheckError, cell_models, simulate

PARTITIONS = ("sch_ingress", "sch_channel")
CHAIN_LINE = re.compile(r"^scan: chain (\d+) on (\w+) has (\d+) flops")
LAYOUT_TIMEOUT = 600

# stages after stitching, from the first to the last
STAGES = ("2_global_place", "3_place", "4_cts", "5_1_global_route", "5_route", "final")

# where each partition's chains sit on the top's scan ports
TOP_CHAIN_OFFSETS = {"sch_ingress": [0], "sch_channel": [4, 8, 12, 16]}


def latest_def(build, level, stage=None):
    stages = [os.path.join(build, level, "layout", name + ".def") for name in ([stage] if stage else STAGES)]
    stages = [path for path in stages if os.path.isfile(path)]
    if not stages:
        raise CheckError("%s has no layout stage with scan chains in %s" % (level, os.path.join(build, level, "layout")))
    return max(stages, key=os.path.getmtime)


def recorded_chains(build, level, definition):
    """Chain index to (clock, length), from the log of the stage that stitched the chains."""
    found = {}
    source = None
    for log in sorted(glob.glob(os.path.join(build, level, "layout", "*.log")), key=os.path.getmtime):
        chains = {}
        with open(log, errors="replace") as text:
            for line in text:
                match = CHAIN_LINE.match(line)
                if match:
                    chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
        if chains:
            found = chains
            source = log
    if not found:
        raise CheckError("no chain lengths recorded in the layout logs of %s" % level)
    # a layout rerun in progress may have stitched afresh after the stage that is read was written
    same_stage = definition and os.path.splitext(os.path.basename(source))[0] == \
        os.path.splitext(os.path.basename(definition))[0]
    if definition and not same_stage and os.path.getmtime(source) > os.path.getmtime(definition):
        raise CheckError("%s was written before the chains in %s were stitched" % (definition, source))
    return found


def write_netlist(build, level, definition, scratch, edit=None):
    command = os.environ.get("LAYOUT", "").split()
    if not command:
        raise CheckError("LAYOUT does not name the layout tool, so no netlist can be written from %s" % definition)
    netlist = os.path.join(scratch, level + ".v")
    environment = dict(os.environ, LEVEL=level, RESULTS_DIR=os.path.join(scratch, level + "_layout"),
                       BLOCKS_DIR=build, DEF_FILE=definition, NETLIST_FILE=netlist,
                       NETLIST_EDIT=os.path.abspath(edit) if edit else "")
    log = os.path.join(scratch, level + "_write.log")
    script = os.path.join(ROOT, "tests", "scan", "write_netlist.tcl")
    try:
        with open(log, "w") as output:
            result = subprocess.run(command + ["-exit", script], cwd=ROOT, env=environment, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=LAYOUT_TIMEOUT)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError("writing the netlist of %s failed (%s)" % (level, error))
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise CheckError("writing the netlist of %s failed, see %s" % (level, log))
    return netlist


def module_ports(netlist, module):
    with open(netlist) as source:
        text = source.read()
    match = re.search(r"^module\s+%s\s*\(.*?\);(.*?)^endmodule" % re.escape(module), text, re.S | re.M)
    if not match:
        raise CheckError("%s holds no module %s" % (netlist, module))
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^;]+);",
                                              match.group(1), re.M):
        ports += [(direction, name.strip()) for name in names.split(",")]
    # the spare flops of the ECO reserve are on no chain
    flops = len(re.findall(r"^\s*SDF[HL]\w+\s+(?!spare_c\d+_)\S", match.group(1), re.M))
    return ports, flops


def write_setup(path, level, ports, chains):
    width = 24 if level == "sch_top" else 4
    indexes = sorted(chains)
    lines = [
        "package scan_setup;",
        "  localparam int SCAN_WIDTH = %d;" % width,
        "  localparam int CHAIN_COUNT = %d;" % len(indexes),
        "  localparam int CHAIN_INDEX [CHAIN_COUNT] = '{%s};" % ", ".join(str(i) for i in indexes),
        "  localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{%s};" % ", ".join(str(chains[i][1]) for i in indexes),
        "endpackage",
        "",
        "module scan_dut (",
        "  input logic clk,",
        "  input logic cfg_clk,",
        "  input logic scan_en,",
        "  input logic [%d:0] scan_in," % (width - 1),
        "  output logic [%d:0] scan_out" % (width - 1),
        ");",
        "",
        "  %s dut (" % level,
    ]
    driven = {"clk", "cfg_clk", "scan_en", "scan_in", "scan_out"}
    connections = [".%s(%s)" % (name, name) for direction, name in ports if name in driven]
    connections += [".%s('0)" % name for direction, name in ports if direction == "input" and name not in driven]
    lines.append(",\n".join("    " + connection for connection in connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as output:
        output.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("sch_channel", "sch_ingress", "sch_top"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--netlist", help="a netlist to use instead of one written from the latest layout")
    parser.add_argument("--stage", choices=STAGES, help="the layout stage of the level to read, default the newest")
    parser.add_argument("--edit", help="a layout script that changes a copy of the level before its netlist is written")
    parser.add_argument("--chains-from", help="the build folder whose layout logs record the chains, for a revision "
                        "that keeps the frozen design's chains (default --build)")
    arguments = parser.parse_args()

    level = arguments.level
    build = os.path.abspath(arguments.build)
    chain_build = os.path.abspath(arguments.chains_from or arguments.build)
    name = level + ("_" + arguments.stage if arguments.stage else "")
    name += "_" + os.path.splitext(os.path.basename(arguments.edit))[0] if arguments.edit else ""
    scratch = os.path.join(build, "checks", "scan", name)
    os.makedirs(scratch, exist_ok=True)

    try:
        netlists = {}
        chains = {}
        levels = [level] + (list(PARTITIONS) if level == "sch_top" else [])
        for part in levels:
            definition = None
            if part == level and arguments.netlist:
                netlists[part] = arguments.netlist
            else:
                definition = latest_def(build, part, arguments.stage if part == level else None)
                print("scan_shift: %s from %s" % (part, os.path.relpath(definition, ROOT)))
                netlists[part] = write_netlist(build, part, definition, scratch,
                                               arguments.edit if part == level else None)
            recorded = recorded_chains(chain_build, part, definition)
            ports, flops = module_ports(netlists[part], part)
            lengths = sum(length for _, length in recorded.values())
            print("scan_shift: %s has %d scan flops, and its chains record %d" % (part, flops, lengths))
            if flops != lengths:
                raise CheckError("%s: %d scan flops but %d on the recorded chains" % (part, flops, lengths))
            if part == level:
                level_ports = ports
                chains.update(recorded)
            else:
                for offset in TOP_CHAIN_OFFSETS[part]:
                    chains.update({offset + index: entry for index, entry in recorded.items()})

        expected = set(range(24)) if level == "sch_top" else set(range(4))
        if set(chains) != expected:
            raise CheckError("chains %s are recorded, not %s" % (sorted(chains), sorted(expected)))
        for index in sorted(chains):
            print("scan_shift: chain %d on %s, %d flops" % (index, chains[index][0], chains[index][1]))

        setup = os.path.join(scratch, "scan_setup.sv")
        write_setup(setup, level, level_ports, chains)
        testbench = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
        files = list(netlists.values()) + [os.path.join(ROOT, path) for path in MACRO_MODELS]
        files += cell_models(netlists.values(), scratch) + [setup, testbench]
        log = os.path.join(scratch, "scan_shift.log")
        code, text = simulate(files, "scan_shift_tb", log, cells=True)
    except CheckError as error:
        print("scan_shift: FAIL, %s" % error)
        return 1

    lines = [line for line in text.splitlines() if line.startswith("scan_shift:")]
    print("\n".join(lines))
    if code != 0 or not any(line.startswith("scan_shift: PASS") for line in lines):
        if not lines:
            print("\n".join(text.splitlines()[-20:]))
        print("scan_shift: FAIL on %s (exit %d), log in %s" % (name, code, os.path.relpath(log, ROOT)))
        return 1
    print("scan_shift: passed on %s" % name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
