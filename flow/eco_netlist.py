#!/usr/bin/env python3
"""ECO target netlist"""

# The new synthesized netlist has no scan: the layout flow swaps the registers
# for scan flops and stitches the chains. This script gives the new netlist
# the scan of the routed database, so that the routed design can take it on
# with its chains, lockup latches and scan outputs unchanged: each register
# that the database has takes the database's cell and the source of its scan
# input, and each top chain's scan output is driven from its last register.

import argparse
import json
import re
import sys
from collections import defaultdict

NAME = r"(?:\\\S+ |[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + NAME + r")\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(\[\d+:\d+\]\s+)?(" + NAME + r")\s*;", re.M)


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        header = re.search(r"module\s+(\w+)\s*\((.*?)\);", self.text, re.S)
        self.module = header.group(1)
        self.port_order = [name.strip() for name in header.group(2).split(",")]
        self.declarations = []
        for match in DECLARATION.finditer(self.text):
            self.declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3).strip()))
        self.cells = {}
        self.order = []
        body = self.text[header.end():]
        for match in INSTANCE.finditer(body):
            kind, name, pins = match.group(1), match.group(2).strip(), match.group(3)
            if kind in ("module", "input", "output", "wire", "assign", "endmodule"):
                continue
            self.cells[name] = {"type": kind, "pins": dict(PIN.findall(pins))}
            self.order.append(name)
        self.ports = {name: direction for direction, _, name in self.declarations if direction != "wire"}

    def nets(self):
        drivers = {}
        loads = defaultdict(list)
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                if not net or net.startswith("{"):
                    continue
                if is_output(cell["type"], pin):
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
        return drivers, loads


# A chain that ends on a clock-generating register is not extended, since its
# output is a clock
CLOCK_UNIT = "u_clock_root."

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def is_output(cell_type, pin):
    return pin in OUTPUT_PINS and not cell_type.startswith("swi_lane") and not cell_type.startswith("fakeram")


def is_register(cell_type):
    return re.match(r"^(DFF|SDF|DLL|DHL|ICG)", cell_type) is not None


def is_buffer(cell_type):
    return re.match(r"^(BUF|HB)", cell_type) is not None


def is_inverter(cell_type):
    return cell_type.startswith("INV")


def trace(netlist, drivers, net):
    """Logical source of a net through buffers and inverter pairs: (cell, pin), ('port', name) or None."""
    inverted = False
    for _ in range(200):
        if net in netlist.ports and netlist.ports[net] == "input":
            return ("port", net), inverted
        if re.match(r"^\w+\[\d+\]$", net) and net.split("[")[0] in netlist.ports and netlist.ports[net.split("[")[0]] == "input":
            return ("port", net), inverted
        if net not in drivers:
            return None, inverted
        cell, pin = drivers[net]
        cell_type = netlist.cells[cell]["type"]
        if is_buffer(cell_type):
            net = netlist.cells[cell]["pins"]["A"]
            continue
        if is_inverter(cell_type):
            inverted = not inverted
            net = netlist.cells[cell]["pins"]["A"]
            continue
        return (cell, pin), inverted
    raise RuntimeError(f"no source found for {net}")


def placements(path):
    """Places of the components of a DEF, by instance name without escapes."""
    places = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
    for match in component.finditer(open(path).read()):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


def cell_of(netlist, instance):
    return netlist.cells.get(instance) or netlist.cells["\\" + instance]


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synth", help="new synthesized netlist")
    parser.add_argument("layout", help="netlist of the routed database")
    parser.add_argument("target", help="netlist written")
    parser.add_argument("--report", required=True, help="JSON summary")
    parser.add_argument("--chains", required=True, help="scan chains of the routed database")
    parser.add_argument("--chains-out", required=True, help="scan chains written, with the new registers")
    parser.add_argument("--groups", nargs="+", default=[], help="UNIT=GROUP: clock group of a unit's new registers")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database, for places")
    parser.add_argument("--anchors", nargs="+", default=[], help="UNIT=PREFIX: registers near which a unit's new ones will lie")
    parser.add_argument("--scan-cell", default="SDFHx1_ASAP7_75t_R", help="scan flop of new registers")
    args = parser.parse_args()

    new = Netlist(args.synth)
    old = Netlist(args.layout)
    print(f"eco: new netlist {len(new.cells)} cells, routed netlist {len(old.cells)} cells")
    old_drivers, _ = old.nets()
    new_drivers, _ = new.nets()
    problems = []

    # Map a source of the routed netlist to the net that carries it in the new one
    def new_net(source, inverted, what):
        if source is None or inverted:
            problems.append(f"{what}: source {source} (inverted {inverted}) has no counterpart")
            return None
        if source[0] == "port":
            return source[1]
        cell, pin = source
        if cell not in new.cells:
            return None
        return new.cells[cell]["pins"].get(pin)

    # Registers of the routed database
    old_registers = {name for name, cell in old.cells.items() if is_register(cell["type"])}
    new_registers = {name for name, cell in new.cells.items() if is_register(cell["type"])}
    added = sorted(new_registers - old_registers)
    lockups = sorted(name for name in old_registers - new_registers if name.startswith("scan_lockup_"))
    lost = sorted(old_registers - new_registers - set(lockups))
    print(f"eco: {len(new_registers)} registers, {len(added)} new, {len(lockups)} lockup latches, {len(lost)} gone")
    if lost:
        problems.append(f"registers of the routed design missing from the new netlist: {lost[:5]}")

    # Lockup latches join the new netlist first, so that scan inputs can name them
    for name in lockups:
        cell = old.cells[name]
        pins = {}
        for pin, net in cell["pins"].items():
            if is_output(cell["type"], pin):
                pins[pin] = f"eco_{name}_{pin.lower()}"
                continue
            source, inverted = trace(old, old_drivers, net)
            mapped = new_net(source, inverted, f"{name}.{pin}")
            if mapped is None:
                problems.append(f"{name}.{pin}: source {source} not in the new netlist")
            pins[pin] = mapped
        new.cells[name] = {"type": cell["type"], "pins": pins}
        new.order.append(name)
        new.declarations.append(("wire", "", pins["Q"]))

    # Scan cells and scan inputs of the registers the database has
    swapped = 0
    for name in sorted(new_registers & old_registers):
        old_cell = old.cells[name]
        cell = new.cells[name]
        if old_cell["type"] != cell["type"]:
            cell["type"] = old_cell["type"]
            swapped += 1
        for pin in ("SE", "SI"):
            if pin not in old_cell["pins"]:
                continue
            source, inverted = trace(old, old_drivers, old_cell["pins"][pin])
            if source and source[0] != "port" and source[0] in lockups:
                cell["pins"][pin] = new.cells[source[0]]["pins"][source[1]]
                continue
            mapped = new_net(source, inverted, f"{name}.{pin}")
            if mapped is None:
                problems.append(f"{name}.{pin}: source {source} not in the new netlist")
            cell["pins"][pin] = mapped
    print(f"eco: {swapped} registers take the routed database's cell")

    # Scan outputs of the top chains, driven in the new netlist by a tie
    chain_outputs = 0
    for name in list(new.order):
        cell = new.cells[name]
        output = cell["pins"].get("Y", "")
        if not output.startswith("scan_out[") or not is_buffer(cell["type"]):
            continue
        old_driver = old_drivers.get(output)
        source, inverted = trace(old, old_drivers, output)
        tie = trace(new, new_drivers, cell["pins"]["A"])[0]
        if tie is None or not new.cells[tie[0]]["type"].startswith("TIE"):
            continue
        if source and source[0] != "port" and source[0] in lockups:
            mapped = new.cells[source[0]]["pins"][source[1]]
        else:
            mapped = new_net(source, inverted, output)
        if mapped is None:
            problems.append(f"{output}: source {source} not in the new netlist")
            continue
        cell["pins"]["A"] = mapped
        chain_outputs += 1
        if old_driver is None:
            problems.append(f"{output}: no driver in the routed netlist")
    print(f"eco: {chain_outputs} top chain outputs driven from their last register")

    # New registers join a top chain of their own clock group as scan flops,
    # so that shift mode holds them by scan_en like every other register and
    # their faults are reached by the chains. Each unit's new registers go in
    # one run after the chain's register nearest to where they will lie, and
    # its next register takes its scan input from the last of them, so every
    # new scan wire is short and no scan output changes.
    chains = json.load(open(args.chains))
    appended = defaultdict(list)
    groups = dict(pair.split("=") for pair in args.groups)
    places = placements(args.def_file)
    anchors = {}
    for pair in args.anchors:
        unit, pattern = pair.split("=")
        points = [place for instance, place in places.items() if instance.startswith(pattern)]
        if not points:
            problems.append(f"{unit}: no placed register matches {pattern}")
            continue
        anchors[unit] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    units = defaultdict(list)
    for name in added:
        units[name.lstrip("\\").split(".")[0]].append(name)
    insertions = []
    for unit, names in sorted(units.items()):
        if unit not in groups or unit not in anchors:
            problems.append(f"{unit}: no clock group or anchor given")
            continue
        best = None
        for chain in chains["chains"]:
            elements = chain.get("elements", [])
            for index in range(len(elements) - 1):
                here, after = elements[index], elements[index + 1]
                if here["kind"] != "flop" or after["kind"] != "flop" or here["instance"].startswith(CLOCK_UNIT):
                    continue
                if here["group"] != groups[unit] or after["group"] != groups[unit] or here["instance"] not in places:
                    continue
                gap = distance(places[here["instance"]], anchors[unit])
                if best is None or gap < best[0]:
                    best = (gap, chain, index)
        if best is None:
            problems.append(f"{unit}: no chain has two neighbouring registers of group {groups[unit]}")
            continue
        insertions.append((best[1], best[2], names))
    for chain, index, names in insertions:
        elements = chain["elements"]
        here = elements[index]
        after = elements[index + 1]
        source = cell_of(new, here["instance"])["pins"]["QN"]
        inverted = here["inverted"]
        added_elements = []
        for name in names:
            cell = new.cells[name]
            cell["type"] = args.scan_cell
            cell["pins"]["SE"] = "scan_en"
            cell["pins"]["SI"] = source
            source = cell["pins"]["QN"]
            inverted = not inverted
            added_elements.append({"instance": name.lstrip("\\"), "pin": "SI", "kind": "flop",
                                   "clock_edge": "rise", "group": here["group"], "inverted": inverted})
        cell_of(new, after["instance"])["pins"]["SI"] = source
        if len(names) % 2:
            for element in elements[index + 1:]:
                element["inverted"] = not element["inverted"]
            chain["scan_out_inverted"] = not chain["scan_out_inverted"]
        chain["elements"] = elements[:index + 1] + added_elements + elements[index + 1:]
        chain["flops"] += len(names)
        appended[chain["index"]].extend(names)
        print(f"eco: chain {chain['index']} takes {len(names)} new registers after {here['instance']}, "
              f"{distance(places[here['instance']], anchors[names[0].lstrip(chr(92)).split('.')[0]]) / 1000:.1f} um "
              f"from where they will lie, {chain['flops']} flops")

    if problems:
        for problem in problems[:20]:
            print(f"eco: error: {problem}")
        sys.exit(f"eco: {len(problems)} problems")

    # Write the target netlist
    with open(args.target, "w") as out:
        out.write(f"// ECO target netlist, written by flow/eco_netlist.py from {args.synth} and {args.layout}\n")
        out.write(f"module {new.module}({', '.join(new.port_order)});\n")
        for direction, width, name in new.declarations:
            out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        for name in new.order:
            cell = new.cells[name]
            pins = ",\n".join(f"    .{pin}({net})" for pin, net in cell["pins"].items())
            out.write(f"  {cell['type']} {name} (\n{pins}\n  );\n")
        out.write("endmodule\n")

    report = {
        "registers": len(new_registers),
        "registers_added": added,
        "lockup_latches": len(lockups),
        "cells_swapped_to_scan": swapped,
        "chain_outputs": chain_outputs,
    }
    report["chains_extended"] = {str(index): names for index, names in appended.items()}
    with open(args.report, "w") as out:
        json.dump(report, out, indent=1)
    with open(args.chains_out, "w") as out:
        chains["generator"] = "flow/eco_netlist.py, from " + args.chains
        json.dump(chains, out, indent=1)
    print(f"eco: {args.target} written, {len(added)} new registers: {', '.join(added[:6])}{' ...' if len(added) > 6 else ''}")


if __name__ == "__main__":
    main()
