#!/usr/bin/env python3
"""Four-state check that no control output of sch_top is unknown after reset, on the RTL or the netlists."""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("sch_top", "sch_ingress", "sch_channel")
MACRO_MODELS = ("models/fakeram7_64x28.sv", "models/fakeram7_256x34.sv")
SIMULATION_TIMEOUT = 1800


class CheckError(Exception):
    pass


def platform_dir():
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set, so the kit cannot be found")
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


def kit_models():
    folder = os.path.join(platform_dir(), "verilog", "stdcell")
    models = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v"))) + glob.glob(os.path.join(folder, "empty.v"))
    if not models:
        raise CheckError("no cell models in %s" % folder)
    return models


def model_ports(models):
    ports = {}
    for path in models:
        with open(path) as source:
            text = source.read()
        for name, body in re.findall(r"^\s*module\s+(\w+)\s*(?:\([^;]*\))?\s*;(.*?)^\s*endmodule", text, re.S | re.M):
            directions = []
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                directions += [(direction, port.strip()) for port in names.split(",")]
            ports[name] = directions
    return ports


def used_cells(netlists):
    cells = set()
    for path in netlists:
        with open(path) as netlist:
            for line in netlist:
                match = re.match(r"\s*(\w+_ASAP7_75t_\w+)\s", line)
                if match:
                    cells.add(match.group(1))
    return cells


def cell_models(netlists, scratch):
    """The kit's RVT models, and shims that map every LVT and SLVT cell used onto its RVT twin."""
    models = kit_models()
    ports = model_ports(models)
    lines = ["`timescale 1ns/10ps", ""]
    missing = []
    for cell in sorted(used_cells(netlists)):
        if cell in ports:
            continue
        twin = re.sub(r"_(L|SL)$", "_R", cell)
        if twin == cell or twin not in ports:
            missing.append(cell)
            continue
        names = [name for _, name in ports[twin]]
        lines.append("module %s (%s);" % (cell, ", ".join(names)))
        for direction, name in ports[twin]:
            lines.append("  %s %s;" % (direction, name))
        lines.append("  %s twin (%s);" % (twin, ", ".join(".%s(%s)" % (name, name) for name in names)))
        lines.append("endmodule")
        lines.append("")
    if missing:
        raise CheckError("no model for %d cells, such as %s" % (len(missing), ", ".join(sorted(missing)[:5])))
    shims = os.path.join(scratch, "vt_shims.v")
    with open(shims, "w") as output:
        output.write("\n".join(lines))
    return models + [shims]


def simulator_command():
    return os.environ.get("SIMULATE", os.path.join(ROOT, "tools", "simulate.sh")).split()


def simulate(files, top, log, cells=False, seed=1, plusargs=()):
    file_list = os.path.splitext(log)[0] + ".f"
    with open(file_list, "w") as output:
        output.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    command = simulator_command() + (["--cells"] if cells else []) + ["--seed", str(seed), file_list, top] + list(plusargs)
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=SIMULATION_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise CheckError("the simulation took over %d s, see %s" % (SIMULATION_TIMEOUT, log))
    except OSError as error:
        raise CheckError("the simulator did not start (%s)" % error)
    with open(log) as output:
        text = output.read()
    return result.returncode, text


def rtl_files(scratch, patch):
    with open(os.path.join(ROOT, "design.json")) as design:
        files = json.load(design)["files"]
    if not patch:
        return [os.path.join(ROOT, path) for path in files]
    copy = os.path.join(scratch, "source")
    shutil.rmtree(copy, ignore_errors=True)
    for path in files:
        os.makedirs(os.path.dirname(os.path.join(copy, path)), exist_ok=True)
        shutil.copy(os.path.join(ROOT, path), os.path.join(copy, path))
    result = subprocess.run(["patch", "-p1", "-d", copy, "-i", os.path.abspath(patch)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout.rstrip())
    if result.returncode != 0:
        raise CheckError("%s does not apply to the RTL" % patch)
    return [os.path.join(copy, path) for path in files]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", choices=("rtl", "netlist"))
    parser.add_argument("--patch", help="a change to apply to a copy of the RTL first")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="a netlist other than build/LEVEL/synth/LEVEL.v")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    name = arguments.view
    if arguments.patch:
        name += "_" + os.path.splitext(os.path.basename(arguments.patch))[0]
    scratch = os.path.join(arguments.build, "checks", "xprop", name)
    os.makedirs(scratch, exist_ok=True)
    testbench = os.path.join(ROOT, "tests", "xprop", "xprop_tb.sv")
    macros = [os.path.join(ROOT, path) for path in MACRO_MODELS]

    try:
        if arguments.view == "rtl":
            sequential = [path for path in kit_models() if "_SEQ_" in path]
            files = rtl_files(scratch, arguments.patch) + macros + sequential
        else:
            if arguments.patch:
                raise CheckError("a patch applies to the RTL only")
            netlists = {level: os.path.join(arguments.build, level, "synth", level + ".v") for level in LEVELS}
            for override in arguments.netlist:
                level, _, path = override.partition("=")
                if level not in netlists:
                    raise CheckError("unknown level %s in --netlist" % level)
                netlists[level] = path
            for level, path in netlists.items():
                if not os.path.isfile(path):
                    raise CheckError("no netlist of %s at %s" % (level, path))
                print("xprop: %s from %s" % (level, os.path.relpath(path, ROOT)))
            files = list(netlists.values()) + macros + cell_models(netlists.values(), scratch)
        log = os.path.join(scratch, "xprop.log")
        code, text = simulate(files + [testbench], "xprop_tb", log, cells=True, seed=arguments.seed)
    except CheckError as error:
        print("xprop: FAIL, %s" % error)
        return 1

    lines = [line for line in text.splitlines() if line.startswith("xprop:")]
    print("\n".join(lines))
    passed = code == 0 and "xprop: PASS" in lines
    if not passed:
        if not lines:
            print("\n".join(text.splitlines()[-20:]))
        print("xprop: FAIL on the %s (exit %d), log in %s" % (name, code, os.path.relpath(log, ROOT)))
        return 1
    print("xprop: passed on the %s" % name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
