#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def need(path):
    if not Path(path).is_file():
        fail(f"missing {path}")
    return Path(path)


def read_text(path):
    need(path)
    return gzip.open(path, "rt").read() if str(path).endswith(".gz") else Path(path).read_text()


# liberty
LIBERTY = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*"?([^";{}]*?)"?\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
        stack, cell, pin = [], None, None
        for group, name, close, key, value in LIBERTY.findall(text):
            if close:
                if not stack:
                    fail(f"{path}: unbalanced braces")
                if stack.pop() in ("pin", "bus"):
                    pin = None
                continue
            if group:
                stack.append(group)
                name = name.strip().strip('"')
                if group == "cell":
                    cell = cells.setdefault(name, {"pins": {}, "kind": "logic", "file": str(path)})
                elif group in ("pin", "bus") and len(stack) == 3:
                    pin = cell["pins"].setdefault(name, {"direction": None, "clock": False, "function": ""})
                elif group in ("ff", "latch", "statetable") and len(stack) == 3 and cell["kind"] == "logic":
                    cell["kind"] = "register"
                continue
            if key == "clock_gating_integrated_cell" and len(stack) == 2:
                cell["kind"] = "gate"
            elif pin is not None and len(stack) == 3 and key in ("direction", "function"):
                pin[key] = value.strip()
            elif pin is not None and len(stack) == 3 and key == "clock":
                pin["clock"] = value.strip() == "true"
        if stack:
            fail(f"{path}: unbalanced braces")
    return cells


# netlist
def net_name(token):
    token = token.strip()
    if not token or re.fullmatch(r"\d*'[bhd][0-9a-fA-FxzXZ_]+|\d+", token):
        return None
    if token.startswith("\\"):
        return token[1:]
    if not re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", token):
        fail(f"unparsed net {token!r}")
    return token


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    instances, ports = {}, {}
    for statement in text.split(";"):
        statement = re.sub(r"\bendmodule\b", "", statement).strip()
        if not statement or statement.startswith(("module ", "wire ", "wire[")):
            continue
        declared = re.fullmatch(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
        if declared:
            for name in declared[4].split(","):
                name = name.strip().lstrip("\\")
                if declared[2] is None:
                    ports[name] = declared[1]
                else:
                    low, high = sorted((int(declared[2]), int(declared[3])))
                    ports |= {f"{name}[{bit}]": declared[1] for bit in range(low, high + 1)}
            continue
        cell = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not cell:
            fail(f"{path}: unparsed statement {statement[:80]!r}")
        pins = {}
        rest = re.sub(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)",
                      lambda found: pins.__setitem__(found[1], found[2]) or "", cell[3])
        if rest.replace(",", "").strip():
            fail(f"{path}: unparsed connections of {cell[2]}: {rest.strip()[:80]!r}")
        connections = {}
        for pin, expression in pins.items():
            terms = expression[1:-1].split(",") if expression.startswith("{") else [expression]
            connections[pin] = [net for net in map(net_name, terms) if net]
        instances[cell[2].lstrip("\\")] = (cell[1], connections)
    if not instances:
        fail(f"{path}: no instance read")
    return instances, ports


# activity: toggles per second and duty, per pin and port
def read_activity(path):
    activity = {}
    lines = read_text(path).splitlines()
    for number, line in enumerate(lines, 1):
        if line.startswith("foreach"):
            break
        found = re.fullmatch(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if not found:
            fail(f"{path}:{number}: unparsed line")
        activity[re.sub(r"\\(.)", r"\1", found[1])] = (float(found[2]), float(found[3]))
    if not activity:
        fail(f"{path}: no activity read")
    return activity


def read_power(path):
    power = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            power[fields[0]] = (fields[1], *(float(value) * 1e3 for value in fields[2:6]))
        except (IndexError, ValueError):
            fail(f"{path}:{number}: unparsed line")
        if len(fields) != 6:
            fail(f"{path}:{number}: unparsed line")
    return power


# register power with the data side held still, from a timer session of our own
SESSION = """\
namespace eval ::so {}
foreach lib {LIBS} { read_liberty $lib }
read_db {ODB}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER {SPEF}] 1]
read_spef {SPEF}
sta::set_path_divider /
source {PORTS}
source {ACTIVITY}

set wanted [dict create]
set list [open registers.txt]
foreach line [split [string trim [read $list]] \\n] { dict set wanted [lindex $line 0] [lrange $line 1 end] }
close $list
set flops {}
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\\\ {}} [get_full_name $inst]]
    if {[dict exists $wanted $name]} { lappend flops $name $inst }
}
set out [open registers.tsv w]
foreach {name inst} $flops { puts $out "full\\t$name\\t[join [sta::instance_power $inst [sta::cmd_scene]] \\t]" }

# data inputs and outputs still, at their simulated duty
foreach {name inst} $flops {
    foreach pin [get_pins -of_objects $inst] {
        set port [get_property $pin lib_pin_name]
        if {$port ni [dict get $wanted $name]} continue
        set duty 0
        if {[info exists ::so::activity($name.$port)]} { set duty [lindex $::so::activity($name.$port) 1] }
        sta::set_power_pin_activity $pin 0 $duty
    }
}
foreach {name inst} $flops { puts $out "clock\\t$name\\t[join [sta::instance_power $inst [sta::cmd_scene]] \\t]" }
close $out
puts "REGISTERS [expr {[llength $flops] / 2}]"
"""


def register_session(run, work, data_pins):
    script = read_text(run / "power/power.tcl")
    libs = re.search(r"set ::so::libs \[list (.*)\]\n", script)
    odb = re.search(r'set ::so::odb "(.*)"\n', script)
    spef = re.search(r'set ::so::spef "(.*)"\n', script)
    if not (libs and odb and spef):
        fail(f"{run}/power/power.tcl: no libraries, database or parasitics named")
    libs = re.findall(r'"([^"]+)"', libs[1])
    work.mkdir(parents=True, exist_ok=True)
    table = work / "registers.tsv"
    inputs = [need(path) for path in (odb[1], spef[1], run / "activity/activity.tcl", run / "power/ports.sdc")]
    listed = "".join(f"{name} {' '.join(pins)}\n" for name, pins in sorted(data_pins.items()))
    fresh = (table.is_file() and (work / "registers.txt").is_file() and (work / "registers.txt").read_text() == listed
             and all(table.stat().st_mtime > path.stat().st_mtime for path in inputs))
    if not fresh:
        (work / "registers.txt").write_text(listed)
        session = SESSION.replace("LIBS", " ".join(libs)).replace("ODB", odb[1]).replace("SPEF", spef[1])
        session = session.replace("PORTS", str((run / "power/ports.sdc").resolve()))
        session = session.replace("ACTIVITY", str((run / "activity/activity.tcl").resolve()))
        (work / "registers.tcl").write_text(session)
        with open(work / "registers.log", "w") as log:
            done = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", "registers.tcl"],
                                  cwd=work, stdout=log, stderr=subprocess.STDOUT)
        if done.returncode or f"REGISTERS {len(data_pins)}" not in (work / "registers.log").read_text():
            table.unlink(missing_ok=True)
            fail(f"the timer session failed or missed registers; see {work / 'registers.log'}")
    power = {"full": {}, "clock": {}}
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] not in power:
            fail(f"{table}:{number}: unparsed line")
        power[fields[0]][fields[1]] = [float(value) * 1e3 for value in fields[2:]]
    for run_name, found in power.items():
        if found.keys() != data_pins.keys():
            fail(f"{table}: the {run_name} run has {len(found)} of {len(data_pins)} registers")
    return power["full"], power["clock"]


def unit_of(name):
    parts = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)
    if len(parts) < 2:
        return "(own inputs)"
    if parts[0].startswith("g_") and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def group_of(name):
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$.*$", "", name))


def table(title, header, rows, total=None):
    print(f"\n{title}")
    widths = [max(len(str(row[column])) for row in [header, *rows, *([total] if total else [])])
              for column in range(len(header))]

    def line(row):
        return "  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                         for column, (cell, width) in enumerate(zip(row, widths))).rstrip()
    print(line(header))
    for row in rows:
        print(line(row))
    if total:
        print(line(total))


def mw(value):
    return f"{value:.4f}"


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run, split by kind, unit and register group")
    parser.add_argument("run", type=Path, help="sign-off run folder")
    parser.add_argument("--work", type=Path, help="folder for the register clock-pin session (default RUN/power_breakdown)")
    args = parser.parse_args()
    run = args.run
    work = args.work or run / "power_breakdown"

    report = json.loads(read_text(run / "report.json"))
    figures = report.get("checks", {}).get("power", {}).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{run}/report.json: no power figures")
    figures = {name: figure["value"] for name, figure in figures.items()}
    notes = report["checks"]["power"].get("notes", [])
    power = read_power(run / "power/instances.tsv")
    activity = read_activity(run / "activity/activity.tcl")
    script = read_text(run / "power/power.tcl")
    cells = read_liberty(re.findall(r'"([^"]+)"', re.search(r"set ::so::libs \[list (.*)\]\n", script)[1]))
    netlist = run / "layout/final.v"
    if not netlist.is_file():
        netlist = ROOT / "build/spares" / report["top"] / "layout/final.v"
    instances, ports = read_netlist(netlist)

    # connectivity
    driver, loads = {}, defaultdict(list)
    for name, (master, connections) in instances.items():
        if master not in cells:
            fail(f"no Liberty for {master} ({name})")
        for pin, nets in connections.items():
            direction = cells[master]["pins"].get(pin, {}).get("direction")
            if direction is None:
                fail(f"{master} has no pin {pin} in Liberty ({name})")
            for net in nets:
                if direction == "output":
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = (None, port)
        else:
            loads[port].append((None, port))

    def kind(name):
        return cells[instances[name][0]]["kind"]

    def is_macro(name):
        return instances[name][0] in macros

    def inputs(name):
        master, connections = instances[name]
        return [net for pin, nets in connections.items() for net in nets
                if cells[master]["pins"][pin]["direction"] != "output"]

    def outputs(name):
        master, connections = instances[name]
        return [net for pin, nets in connections.items() for net in nets
                if cells[master]["pins"][pin]["direction"] == "output"]

    def is_buffer(name):
        master, connections = instances[name]
        pins = cells[master]["pins"]
        ins = [pin for pin in pins if pins[pin]["direction"] == "input"]
        outs = [pin for pin in pins if pins[pin]["direction"] == "output"]
        return (kind(name) == "logic" and len(ins) == 1 and len(outs) == 1
                and pins[outs[0]]["function"].replace("(", "").replace(")", "").replace(" ", "") in (ins[0], "!" + ins[0]))

    def clock_pin(name, pin):
        return cells[instances[name][0]]["pins"][pin]["clock"]

    # sign-off copies each macro's Liberty into power/macroN.lib
    macros = {master for master, cell in cells.items() if re.search(r"/macro\d+\.lib$", cell["file"])}

    # clock network: buffers and inverters between a clock pin and its source
    sinks = [(name, pin, net) for name, (master, connections) in instances.items()
             for pin, nets in connections.items() for net in nets
             if (kind(name) in ("register", "gate") or is_macro(name)) and clock_pin(name, pin)]
    clock_buffers, clock_nets, stack = set(), set(), [net for _, _, net in sinks]
    while stack:
        net = stack.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        source = driver.get(net, (None, None))[0]
        if source and is_buffer(source):
            clock_buffers.add(source)
            stack.extend(inputs(source))
    dummy = {name for net in clock_nets for name, _ in loads[net]
             if name and name not in clock_buffers and is_buffer(name)
             and not any(loads[out] for out in outputs(name))}

    def clock_role(name):
        if name in dummy:
            return "clock dummy loads"
        targets = [load for net in outputs(name) for load in loads[net] if load[0]]
        if any(kind(load) == "register" or is_macro(load) for load, pin in targets if clock_pin(load, pin)):
            return "clock leaf buffers"
        return "clock trunk buffers"

    # registers: clock source, data pins and output toggles
    registers = sorted(name for name in instances
                       if kind(name) == "register" and not is_macro(name) and not name.startswith("spare_"))
    clock_of, cycles = {}, {}
    for name in registers:
        nets = [net for pin, nets in instances[name][1].items() if clock_pin(name, pin) for net in nets]
        gated, net = None, nets[0] if nets else None
        while net is not None:
            source = driver.get(net, (None, None))[0]
            if source is None:
                break
            if kind(source) == "gate":
                gated = gated or source
                net = next(n for pin, ns in instances[source][1].items() if clock_pin(source, pin) for n in ns)
            elif is_buffer(source):
                net = inputs(source)[0]
            else:
                fail(f"the clock of {name} comes from {source}, neither a buffer nor a clock gate")
        if net not in activity or activity[net][0] <= 0:
            fail(f"the clock of {name} reaches {net}, which has no activity")
        clock_of[name] = "gated" if gated else "free"
        cycles[name] = activity[net][0] / 2
    data_pins = {name: sorted(pin for pin in instances[name][1] if not clock_pin(name, pin)) for name in registers}
    full, clock_only = register_session(run, work, data_pins)
    for name in registers:
        if name not in power:
            fail(f"{name} is not in instances.tsv")
        if abs(full[name][3] - power[name][4]) > 1e-4 * max(abs(power[name][4]), 1e-6) + 1e-9:
            fail(f"{name}: the timer session gives {full[name][3]:.6g} mW, sign-off {power[name][4]:.6g} mW")
    if all(clock_only[name] == full[name] for name in registers):
        fail("holding the data pins still changed no register's power")

    # categories
    category = {}
    for name in power:
        if name not in instances:
            if any(power[name][1:]):
                fail(f"{name} has power but is not in {netlist}")
            category[name] = "physical"
        elif name.startswith("spare_"):
            category[name] = "spares"
        elif is_macro(name):
            category[name] = "SRAM (Liberty)" if instances[name][0].startswith("fakeram") else "partitions"
        elif kind(name) == "gate":
            category[name] = "clock gates"
        elif kind(name) == "register":
            category[name] = "registers"
        elif name in clock_buffers or name in dummy:
            category[name] = clock_role(name)
        elif is_buffer(name) and name.startswith("hold"):
            category[name] = "hold buffers"
        elif is_buffer(name):
            category[name] = "buffers"
        else:
            category[name] = "combinational"
    missing = set(instances) - set(power)
    if missing:
        fail(f"{len(missing)} instances of the netlist are not in instances.tsv, such as {sorted(missing)[0]}")

    sums = defaultdict(lambda: [0.0, 0.0, 0.0])
    for name, (master, internal, switching, leakage, total) in power.items():
        if category[name] == "registers":
            pin = clock_only[name][0]
            sums["register clock pins"][0] += pin
            internal -= pin
        part = sums[category[name]]
        part[0] += internal
        part[1] += switching
        part[2] += leakage
    listed = sum(sum(values) for values in sums.values())
    added = figures["power_mw"] - listed
    blocks = {found[1]: float(found[2]) for note in notes
              if (found := re.match(r"each (\S+) counts with the ([\d.]+) mW", note))}
    block_mw = sum(mw_value * sum(1 for _, (master, _) in instances.items() if master == block)
                   for block, mw_value in blocks.items())
    # what sign-off adds: each partition's own run, then the assumed SRAM figure
    extras = []
    has_sram = any(master.startswith("fakeram") for master, _ in instances.values())
    if abs(added - block_mw) > 0.01 and not has_sram:
        fail(f"power_mw is {added:.4f} mW above the instances, of which {block_mw:.4f} mW are the partitions' notes")
    if blocks:
        extras.append(("partitions (own runs)", added if not has_sram else block_mw))
    if has_sram:
        extras.append(("SRAM (assumed, power.macro_mw)", added - block_mw))

    order = ["clock trunk buffers", "clock leaf buffers", "clock dummy loads", "clock gates", "register clock pins",
             "registers", "combinational", "hold buffers", "buffers", "spares", "SRAM (Liberty)", "partitions",
             "physical"]
    rows = [[part, mw(sums[part][0]), mw(sums[part][1]), mw(sums[part][2]), mw(sum(sums[part]))]
            for part in order if part in sums and (any(sums[part]) or part != "physical")]
    rows += [[label, "", "", "", mw(value)] for label, value in extras]
    totals = [sum(values[column] for values in sums.values()) for column in range(3)]
    print(f"{report.get('name')} on {run}: power_mw {figures['power_mw']:.4f} over {figures.get('workload_ns', 0):.0f} ns")
    print(f"power_mw = instances.tsv ({listed:.4f} mW: internal {totals[0]:.4f}, switching {totals[1]:.4f}, "
          f"leakage {totals[2]:.4f}) + {added:.4f} mW added for macros")
    for block, value in blocks.items():
        print(f"each {block} counts with the {value} mW of its own run, as sign-off's note gives it")
    print("sign-off groups: " + ", ".join(f"{part} {figures[part + '_power_mw']:.4f}"
                                           for part in ("clock", "sequential", "combinational", "macro")))
    table("power by kind (mW)", ["kind", "internal", "switching", "leakage", "total"], rows,
          ["total", mw(totals[0]), mw(totals[1]), mw(totals[2]), mw(figures["power_mw"])])
    clock_parts = [part for part in order[:5] if part in sums]
    print(f"clock network: {sum(sum(sums[part]) for part in clock_parts):.4f} mW "
          f"({len(clock_buffers)} buffers, {len(dummy)} dummy loads, "
          f"{sum(1 for name in instances if kind(name) == 'gate')} clock gates, {len(registers)} registers)")

    # units: registers by name, other logic by the registers it feeds
    feeds = {}

    def is_logic(name):
        return name is not None and kind(name) == "logic" and not is_macro(name) and name not in clock_buffers

    def reached(net):
        stack, visiting = [(net, False)], set()
        while stack:
            current, expanded = stack.pop()
            if current in feeds or (current in visiting and not expanded):
                continue
            ahead = [out for load, _ in loads[current] if is_logic(load) for out in outputs(load)]
            if not expanded:
                visiting.add(current)
                stack.append((current, True))
                stack.extend((out, False) for out in ahead if out not in feeds)
                continue
            found = set()
            for load, pin in loads[current]:
                if load is None:
                    found.add("(outputs)")
                elif is_logic(load):
                    found.update(*(feeds.get(out, set()) for out in outputs(load)))
                elif load in clock_buffers or (not is_macro(load) and clock_pin(load, pin)):
                    found.add("(clock)")
                elif not load.startswith("spare_"):
                    found.add(unit_of(load))
            feeds[current] = frozenset(found)
        return feeds[net]

    units = defaultdict(lambda: defaultdict(float))
    for name, (master, internal, switching, leakage, total) in power.items():
        part = category[name]
        if part == "registers":
            units[unit_of(name)]["bits"] += 1
            units[unit_of(name)]["clock pins"] += clock_only[name][0]
            units[unit_of(name)]["registers"] += total - clock_only[name][0]
        elif part in ("combinational", "hold buffers", "buffers"):
            found = set().union(*(reached(net) for net in outputs(name))) if outputs(name) else set()
            unit = next(iter(found)) if len(found) == 1 else ("shared" if found else "(none)")
            units[unit]["logic"] += total
        elif part in ("clock gates", "SRAM (Liberty)", "partitions"):
            units[unit_of(name)][part] += total
    columns = ["bits", "clock pins", "registers", "logic", "clock gates", "SRAM (Liberty)", "partitions"]
    columns = [column for column in columns if any(values[column] for values in units.values())]
    rows = sorted(units.items(), key=lambda item: -sum(value for key, value in item[1].items() if key != "bits"))
    table("power by unit (mW, leakage included; logic goes to the unit of the registers it feeds)",
          ["unit", *columns, "total"],
          [[unit, *(f"{values[column]:.0f}" if column == "bits" else mw(values[column]) for column in columns),
            mw(sum(value for key, value in values.items() if key != "bits"))] for unit, values in rows])

    # register groups
    groups = defaultdict(list)
    for name in registers:
        groups[group_of(name)].append(name)
    rows = []
    for group, names in groups.items():
        gating = {clock_of[name] for name in names}
        toggles = []
        for name in names:
            outs = [pin for pin in instances[name][1] if cells[instances[name][0]]["pins"][pin]["direction"] == "output"]
            seen = [activity[f"{name}.{pin}"][0] for pin in outs if f"{name}.{pin}" in activity]
            if not seen:
                fail(f"no activity for the output of {name}")
            toggles.append(max(seen) / cycles[name])
        rows.append([group, len(names), gating.pop() if len(gating) == 1 else "mixed",
                     sum(power[name][4] for name in names), sum(clock_only[name][0] for name in names),
                     sum(toggles) / len(toggles)])
    rows.sort(key=lambda row: -row[3])
    table("register groups (mW, leakage included; toggles are the output's per clock cycle, mean over bits)",
          ["group", "bits", "clock", "power", "clock pins", "toggles"],
          [[group, bits, gating, mw(total), mw(pins), f"{toggles:.4f}"] for group, bits, gating, total, pins, toggles in rows])


if __name__ == "__main__":
    main()
