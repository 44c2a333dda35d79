#!/usr/bin/env python3
"""Carries the scan chains of a routed level into a netlist synthesized from changed RTL."""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
PASS_MASTERS = re.compile(r"^(BUF|HB|INV)")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
FLOP = re.compile(r"^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$")


class Instance:
    def __init__(self, master, name, pins, start, end):
        self.master = master
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


def read_instances(text):
    instances = []
    pattern = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);",
                         re.M | re.S)
    for match in pattern.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(3), re.S):
            pins[pin] = net.strip()
        name = match.group(2)
        if name.startswith("\\"):
            name = name[1:]
        instances.append(Instance(match.group(1), name, pins, match.start(), match.end()))
    return instances


def drivers(instances):
    driven = {}
    for inst in instances:
        for pin, net in inst.pins.items():
            if pin in OUTPUT_PINS and net:
                driven[net] = (inst, pin)
    return driven


def is_scan_flop(inst):
    return inst.master.startswith("SDF")


# follows a net back through buffers, delay cells and inverters to a flop or a scan input, and
# counts the inverters on the way
def chain_source(net, driven):
    inverted = False
    for _ in range(64):
        port = SCAN_IN.match(net)
        if port:
            return ("port", int(port.group(1)), inverted)
        if net not in driven:
            raise SystemExit(f"carry_scan: net {net} on a chain has no driver")
        inst, pin = driven[net]
        if is_scan_flop(inst) and pin == "QN":
            return ("flop", inst.name, inverted)
        if PASS_MASTERS.match(inst.master) and "A" in inst.pins:
            inverted ^= inst.master.startswith("INV")
            net = inst.pins["A"]
            continue
        raise SystemExit(f"carry_scan: chain net {net} is driven by {inst.master} {inst.name}")
    raise SystemExit(f"carry_scan: chain through {net} is too deep")


def routed_chains(instances):
    driven = drivers(instances)
    successor = {}
    heads = {}
    inverted = {}
    for inst in instances:
        if not is_scan_flop(inst):
            continue
        kind, source, odd = chain_source(inst.pins["SI"], driven)
        inverted[inst.name] = odd
        if kind == "port":
            heads[source] = inst.name
        else:
            successor[source] = inst.name
    tails = {}
    for index in heads:
        kind, source, odd = chain_source(f"scan_out[{index}]", driven)
        if kind == "flop":
            tails[index] = source
            inverted[f"scan_out[{index}]"] = odd
    chains = {}
    for index, head in sorted(heads.items()):
        order = [head]
        while order[-1] in successor:
            order.append(successor[order[-1]])
            if len(order) > 100000:
                raise SystemExit(f"carry_scan: chain {index} has a loop")
        if tails.get(index) != order[-1]:
            raise SystemExit(f"carry_scan: chain {index} ends on {order[-1]}, scan_out reads {tails.get(index)}")
        chains[index] = order
    return chains, inverted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    parser.add_argument("--clock", default="clk", help="the clock port of the chains")
    args = parser.parse_args()

    routed = read_instances(open(args.layout).read())
    routed_masters = {inst.name: inst.master for inst in routed if is_scan_flop(inst)}
    chains, routed_inverted = routed_chains(routed)
    chained = sum(len(order) for order in chains.values())
    if chained != len(routed_masters):
        raise SystemExit(f"carry_scan: {chained} of {len(routed_masters)} scan flops are on a chain")

    text = open(args.netlist).read()
    instances = read_instances(text)
    # every register becomes the scan flop that the routed level has under its name, or its master's
    # scan twin when it is new
    flops = {inst.name: inst for inst in instances if FLOP.match(inst.master)}
    unmapped = [inst.name for inst in instances
                if (inst.master.startswith("DFF") or inst.master.startswith("SDF")) and inst.name not in flops]
    if unmapped:
        raise SystemExit(f"carry_scan: registers without a scan twin: {unmapped[:5]}")

    removed = [name for name in routed_masters if name not in flops]
    added = sorted(name for name in flops if name not in routed_masters)

    # new registers go where the first removed one was, or at the end of the shortest chain
    new_chains = {}
    placed = False
    for index, order in chains.items():
        kept = []
        for name in order:
            if name in flops:
                kept.append(name)
            elif not placed:
                kept.extend(added)
                placed = True
        new_chains[index] = kept
    if not placed and added:
        shortest = min(new_chains, key=lambda index: len(new_chains[index]))
        new_chains[shortest].extend(added)

    # scan inputs of every flop, and the nets that the chains need
    # a link keeps the routed level's inverters where both of its ends stay, so that the layout keeps
    # its wires and hold buffers
    new_wires = []
    inverters = []
    scan_input = {}
    scan_output = {}
    for index, order in new_chains.items():
        previous = f"scan_in[{index}]"
        previous_name = None
        for name in order:
            link_kept = name in routed_masters and (previous_name is None or previous_name in routed_masters) \
                and (previous_name is None and chains[index][0] == name
                     or previous_name is not None and previous_name in chains[index]
                     and chains[index].index(previous_name) + 1 < len(chains[index])
                     and chains[index][chains[index].index(previous_name) + 1] == name)
            source = previous
            if link_kept and routed_inverted[name]:
                wire = f"scan_link_{index}_{len(inverters)}"
                new_wires.append(wire)
                inverters.append((f"scan_link_inverter_{index}_{len(inverters)}", source, wire))
                source = wire
            scan_input[name] = source
            flop = flops[name]
            if not flop.pins.get("QN"):
                wire = f"scan_chain_{index}_{len(new_wires)}"
                new_wires.append(wire)
                flop.pins["QN"] = wire
            previous = flop.pins["QN"]
            previous_name = name
        scan_output[index] = (previous, order[-1] == chains[index][-1] and routed_inverted[f"scan_out[{index}]"])

    edits = []
    for name, flop in flops.items():
        match = FLOP.match(flop.master)
        master = routed_masters.get(name, f"SDF{match.group(1)}x{match.group(2)}_{match.group(3)}")
        pins = dict(flop.pins)
        pins["SE"] = "scan_en"
        pins["SI"] = scan_input[name]
        escaped = f"\\{name} " if not re.match(r"^[A-Za-z_][\w$]*$", name) else name
        body = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
        edits.append((flop.start, flop.end, f"  {master} {escaped} (\n{body}\n  );"))

    # the scan outputs were joined to the scan inputs until the chains are stitched
    for inst in instances:
        for pin, net in inst.pins.items():
            port = SCAN_OUT.match(net)
            if port and pin in OUTPUT_PINS:
                if set(inst.pins) != {"A", "Y"}:
                    raise SystemExit(f"carry_scan: {net} is driven by {inst.master} {inst.name}")
                index = int(port.group(1))
                source, odd = scan_output[index]
                master = re.sub(r"^BUF", "INV", inst.master) if odd else inst.master
                body = f"    .Y({net}),\n    .A({source})"
                edits.append((inst.start, inst.end, f"  {master} {inst.name} (\n{body}\n  );"))

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    if new_wires:
        declaration = "".join(f"  wire {wire};\n" for wire in new_wires)
        position = text.index("  wire ")
        text = text[:position] + declaration + text[position:]
    if inverters:
        cells = "".join(f"  INVx1_ASAP7_75t_R {name} (\n    .A({source}),\n    .Y({target})\n  );\n"
                        for name, source, target in inverters)
        position = text.rindex("endmodule")
        text = text[:position] + cells + text[position:]
    open(args.out, "w").write(text)

    print(f"carry_scan: {len(flops)} registers, {len(added)} added, {len(removed)} removed, "
          f"{len(inverters)} inverted links kept")
    # in the form that the layout's own stitching prints, which the scan shift check reads
    for index in sorted(new_chains):
        print(f"scan: chain {index} on {args.clock} has {len(new_chains[index])} flops")
    if args.report:
        with open(args.report, "w") as report:
            report.write("register\tchange\tchain\n")
            for name in removed:
                chain = next(index for index, order in chains.items() if name in order)
                report.write(f"{name}\tremoved\t{chain}\n")
            for name in added:
                chain = next(index for index, order in new_chains.items() if name in order)
                report.write(f"{name}\tadded\t{chain}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
