#!/usr/bin/env python3
"""Spare cells of each region"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Keep numpy's thread pool to one thread, since the search uses no BLAS
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")
import numpy as np

sys.path.insert(0, str(Path(__file__).parent))
sys.path.insert(0, str(Path(__file__).parent.parent / "flow"))
import layout
import spare_table
from verdict import Check

LEVELS = ["swi_lane", "rorqual_swi"]
GROUPS = 8
FLOPS = 8
LIMIT_UM = 40.0
UNCLOCKED = "unclocked"
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
PHYSICAL_NAMES = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACRO_CLOCK = re.compile(r"(^|_)clk$", re.IGNORECASE)
FALLING = re.compile(r"^S?DFFL|^SDFL")
COLUMNS = ["level", "group", "type", "from", "spares", "needed", "cells", "largest_um", "over_limit", "cell",
           "use"]


class Netlist:
    """Cells and connections of a layout, with the role of each cell."""

    def __init__(self, design, macros, spare_names):
        self.design = design
        self.master = {name: macros[master] for name, (master, _) in design.components.items()}
        self.spares = spare_names
        self.pins = defaultdict(dict)
        self.drivers = defaultdict(list)
        self.sinks = defaultdict(list)

        # Drivers and sinks by pin direction
        for net, connections in design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    direction = design.ports.get(pin)
                    if direction is None:
                        raise ValueError(f"net {net} names a port {pin} that the DEF lacks")
                    if direction in ("INPUT", "INOUT"):
                        self.drivers[net].append(("PIN", pin))
                    if direction in ("OUTPUT", "INOUT"):
                        self.sinks[net].append(("PIN", pin))
                    continue
                if instance not in self.master:
                    raise ValueError(f"net {net} names an instance {instance} that the DEF lacks")
                found = self.master[instance].pins.get(pin)
                if found is None:
                    raise ValueError(f"{self.master[instance].name} has no pin {pin} ({spare_table.plain(instance)})")
                direction, use = found
                if use in ("POWER", "GROUND"):
                    continue
                self.pins[instance][pin] = net
                if direction in ("OUTPUT", "INOUT"):
                    self.drivers[net].append((instance, pin))
                if direction in ("INPUT", "INOUT"):
                    self.sinks[net].append((instance, pin))

        # Role of every component
        self.kind = {name: self.role(name) for name in design.components}

    def role(self, name):
        macro = self.master[name]
        if macro.kind.startswith(("BLOCK", "PAD", "RING")):
            return "macro"
        if macro.kind.startswith(PHYSICAL_CLASSES) or PHYSICAL_NAMES.match(macro.name):
            return "physical"
        if name in self.spares:
            return "spare"
        if not self.pins.get(name):
            return "unconnected"
        outputs = macro.outputs()
        if "CLK" in macro.pins and ("Q" in outputs or "QN" in outputs):
            return "register"
        if "GCLK" in outputs:
            return "clock_gate"
        if len(outputs) == 1 and len(macro.inputs()) == 1:
            return "repeater"
        return "gate"

    def output_nets(self, name):
        outputs = self.master[name].outputs()
        return [net for pin, net in self.pins[name].items() if pin in outputs]

    def input_nets(self, name):
        inputs = self.master[name].inputs()
        return [net for pin, net in self.pins[name].items() if pin in inputs]

    def clock_pin(self, instance, pin):
        macro = self.master[instance]
        if macro.kind.startswith("BLOCK"):
            return bool(MACRO_CLOCK.search(pin))
        return macro.pins[pin][1] == "CLOCK"

    def clock_source(self, name):
        """Tree source of a register: the port or cell above its clock pin and any repeaters."""
        net = self.pins[name].get("CLK")
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            instance, pin = drivers[0]
            if instance == "PIN":
                return pin
            if self.kind[instance] != "repeater":
                return spare_table.plain(instance)
            net = next(iter(self.input_nets(instance)), None)
        return None

    def clock_network(self):
        """Cells whose outputs drive only clock pins, or the inputs of other such cells apart from a
        clock gate's enables. The tree builder can leave a leaf buffer with an open output, which
        counts as part of the tree when its driver does."""
        candidates = [name for name, kind in self.kind.items() if kind in ("repeater", "gate", "clock_gate")]
        sinks = {name: [sink for net in self.output_nets(name) for sink in self.sinks.get(net, [])]
                 for name in candidates}
        open_ended = {name for name in candidates if not sinks[name] and self.kind[name] == "repeater"}
        network = set()
        grown = True
        while grown:
            grown = False
            for name in candidates:
                if name in network:
                    continue
                if name in open_ended:
                    inside = any(driver in network for net in self.input_nets(name)
                                 for driver, _ in self.drivers.get(net, []))
                else:
                    clocked = [instance != "PIN" and (self.clock_pin(instance, pin) or (
                        instance in network and self.kind[instance] != "clock_gate")) for instance, pin in sinks[name]]
                    open_leaf = [instance in open_ended for instance, _ in sinks[name]]
                    inside = any(clocked) and all(tree or leaf for tree, leaf in zip(clocked, open_leaf))
                if inside:
                    network.add(name)
                    grown = True
        return network


def reach(nodes, successors, direct):
    """For each node, its own bits and those of every node after it, over a graph that should have no
    loops. Nodes left on a loop are settled by repeating the union until it holds."""
    value = {}
    pending = {node: len(successors[node]) for node in nodes}
    before = defaultdict(list)
    for node in nodes:
        for after in successors[node]:
            before[after].append(node)
    ready = [node for node, count in pending.items() if count == 0]
    while ready:
        node = ready.pop()
        bits = direct[node]
        for after in successors[node]:
            bits |= value[after]
        value[node] = bits
        for earlier in before[node]:
            pending[earlier] -= 1
            if pending[earlier] == 0:
                ready.append(earlier)
    looped = [node for node in nodes if node not in value]
    for node in looped:
        value[node] = direct[node]
    changed = bool(looped)
    while changed:
        changed = False
        for node in looped:
            bits = value[node]
            for after in successors[node]:
                bits |= value[after]
            if bits != value[node]:
                value[node] = bits
                changed = True
    return value, len(looped)


def assign(netlist, regions, check, level):
    """Region of every logic cell, with the cells left without one under UNCLOCKED."""
    network = netlist.clock_network()
    kinds = Counter(netlist.kind.values())
    logic = [name for name, kind in netlist.kind.items()
             if kind in ("register", "repeater", "gate", "clock_gate") and name not in network]
    check.progress(f"{level}: {len(logic)} logic cells, {len(network)} in the clock network, "
                   f"{kinds['physical']} fill and tap cells, {kinds['spare']} spares, {kinds['macro']} macros, "
                   f"{kinds['unconnected']} unconnected")

    # Registers by tree source
    region_of_source = {source: region for region, sources in regions.items() for source in sources}
    registers = [name for name in logic if netlist.kind[name] == "register"]
    region = {}
    unknown = Counter()
    for name in registers:
        source = netlist.clock_source(name)
        if source in region_of_source:
            region[name] = region_of_source[source]
        else:
            unknown[source or "no single driver"] += 1
    present = {spare_table.plain(name) for name in netlist.design.components} | set(netlist.design.ports)
    missing = [source for source in region_of_source if source not in present]

    # Register bits of each region
    bit = {name: 1 << index for index, name in enumerate(registers)}
    masks = {name: 0 for name in regions}
    for name, own in region.items():
        masks[own] |= bit[name]

    # Registers first met forward and backward
    gates = [name for name in logic if netlist.kind[name] != "register"]
    is_gate = set(gates)
    forward = {name: [] for name in gates}
    backward = {name: [] for name in gates}
    ahead = {name: 0 for name in gates}
    behind = {name: 0 for name in gates}
    for name in gates:
        for net in netlist.output_nets(name):
            for sink, _ in netlist.sinks.get(net, []):
                if sink in is_gate:
                    forward[name].append(sink)
                elif sink in bit:
                    ahead[name] |= bit[sink]
        for net in netlist.input_nets(name):
            for driver, _ in netlist.drivers.get(net, []):
                if driver in is_gate:
                    backward[name].append(driver)
                elif driver in bit:
                    behind[name] |= bit[driver]
    ahead, loops_ahead = reach(gates, forward, ahead)
    behind, loops_behind = reach(gates, backward, behind)
    if loops_ahead or loops_behind:
        check.progress(f"{level}: {max(loops_ahead, loops_behind)} cells on combinational loops")

    # Most registers forward, else most registers backward
    no_register = 0
    for name in gates:
        for bits in (ahead[name], behind[name]):
            counts = [((bits & mask).bit_count(), own) for own, mask in masks.items()]
            best = max(counts, key=lambda pair: pair[0])
            if best[0]:
                region[name] = best[1]
                break
        else:
            region[name] = UNCLOCKED
            no_register += 1

    # One line for the assignment
    tally = Counter(region.values())
    shares = ", ".join(f"{own} {tally[own]}" for own in regions)
    unassigned = sum(unknown.values())
    problems = [f"{count} registers under {source}" for source, count in unknown.most_common(5)]
    problems += [f"tree source {source} not in the layout" for source in missing]
    problems += [f"region {own} has no registers" for own in regions if not masks[own]]
    detail = f"({shares}; {unassigned} registers without a region"
    if no_register:
        detail += (f"; {no_register} gates {UNCLOCKED}, with only ports, macros and ties before and after "
                   "them, which need no spare flop and are measured to the spare gates and ties")
    check(f"assignment.{level}", not problems, detail + (": " + ", ".join(problems) if problems else "") + ")")
    return {name: region[name] for name in logic if name in region}, network


def nearest(points, targets):
    """Manhattan distance from each point to its nearest target, in blocks to bound the memory."""
    if not len(targets):
        return np.full(len(points), np.inf)
    found = np.empty(len(points))
    for start in range(0, len(points), 1024):
        block = points[start:start + 1024]
        distance = np.abs(block[:, None, 0] - targets[None, :, 0]) + np.abs(block[:, None, 1] - targets[None, :, 1])
        found[start:start + 1024] = distance.min(axis=1)
    return found


def judge(check, level, def_path, out):
    """Counts, assignment and distances of one level; returns the rows of its table."""
    spare_setup = spare_table.spare_settings(level)
    regions = spare_setup["regions"]
    check.progress(f"{level}: reading {def_path}")
    design = spare_table.Layout(def_path)
    if design.design != level:
        raise ValueError(f"{def_path} holds {design.design}, not {level}")
    masters = {master for master, _ in design.components.values()}
    macros = spare_table.read_lefs(spare_table.CELL_LEFS)
    macros.update(spare_table.read_lefs(spare_table.macro_lefs(masters - set(macros), layout.BUILD)))
    spares = spare_table.spares(design, spare_setup, macros)
    netlist = Netlist(design, macros, {row["instance"] for row in spares})

    # Regions and their registers
    region_of, network = assign(netlist, regions, check, level)
    registers = {region: [name for name, own in region_of.items()
                          if own == region and netlist.kind[name] == "register"] for region in regions}
    falling = {region: [name for name in registers[region] if FALLING.match(netlist.master[name].name)]
               for region in regions}

    # Counts against eight groups' worth. A region with falling-edge registers
    # needs falling-edge spare flops as well.
    needed = {gate: GROUPS * count for gate, _, count in spare_setup["gates"]}
    needed |= {tie: GROUPS for tie in spare_table.TIE_TYPES} | {flop: FLOPS for flop in spare_table.FLOP_TYPES}
    have = Counter((row["region"], row["type"]) for row in spares)
    wanted = {}
    for region in regions:
        wanted[region] = [kind for kind in needed if kind != "flopn" or falling[region]
                          or region in spare_setup["falling"]]
        groups = len({row["group"] for row in spares if row["region"] == region and row["group"].startswith("g")})
        short = [f"{kind} {have[region, kind]} of {needed[kind]}" for kind in wanted[region]
                 if have[region, kind] < needed[kind]]
        flops = f"{have[region, 'flop']} flops" + (
            f", {have[region, 'flopn']} falling-edge flops" if "flopn" in wanted[region] else "")
        check(f"count.{level}.{region}", not short,
              f"({groups} groups, {flops}" + (f"; short: {', '.join(short)})" if short else ")"))

    # Cells and trees of the spares. Repair may resize a spare flop, so only its
    # edge and tree are held.
    region_of_source = {source: region for region, sources in regions.items() for source in sources}
    cell_of = {gate: cell for gate, cell, _ in spare_setup["gates"]} | spare_setup["cells"]
    wrong = []
    for row in spares:
        master = netlist.master[row["instance"]]
        if row["type"] in spare_table.FLOP_TYPES:
            edge = "flopn" if FALLING.match(master.name) else "flop"
            source = netlist.clock_source(row["instance"]) if "CLK" in master.pins else None
            if region_of_source.get(source) != row["region"] or edge != row["type"]:
                wrong.append(f"{row['name']} is a {master.name} clocked from {source}")
        elif master.name != cell_of[row["type"]]:
            wrong.append(f"{row['name']} is a {master.name}")
    check(f"spare_cells.{level}", not wrong,
          f"({len(spares)} spares" + (f"; {len(wrong)} wrong: {', '.join(wrong[:5])})" if wrong else ")"))

    # Spare places and cell centres
    def places(kind, region=None):
        return np.array([(row["x"], row["y"]) for row in spares if row["type"] == kind
                         and region in (None, row["region"])]).reshape(-1, 2)

    def centres(members):
        return np.array([design.centre(name, macros) for name in members]).reshape(-1, 2)

    # Largest distances. Every logic cell is measured to the spare gates and ties
    # anywhere, and every register to its own region's spare flops. The flop
    # distance from all the region's cells is shown beside it.
    gate_types = [kind for kind in needed if kind not in spare_table.FLOP_TYPES]
    rows = []
    measured = [(region, [name for name, own in region_of.items() if own == region]) for region in regions]
    measured += [(UNCLOCKED, [name for name, own in region_of.items() if own == UNCLOCKED]),
                 ("clock_tree", sorted(network))]
    for group, cells in measured:
        if group not in regions and not cells:
            continue
        measures = [(kind, "cells", cells, places(kind), True) for kind in gate_types]
        if group in regions:
            measures.append(("flop", "registers", registers[group], places("flop", group), True))
            if "flopn" in wanted[group]:
                measures.append(("flopn", "falling", falling[group], places("flopn", group), True))
            measures.append(("flop", "cells", cells, places("flop", group), False))
        check.progress(f"{level}: {group}: {len(cells)} logic cells" + (
            f", {len(registers[group])} registers" if group in regions else ""))
        check.progress(f"  {'type':6} {'spares':>6} {'needed':>6}  {'from':9} {'largest':>10} {'over':>6}  cell")
        missed = []
        for kind, source, members, targets, judged in measures:
            distances = nearest(centres(members), targets)
            worst = int(np.argmax(distances)) if len(members) else None
            largest = float(distances[worst]) if worst is not None else 0.0
            where = spare_table.plain(members[worst]) if worst is not None else "-"
            over = int((distances > LIMIT_UM).sum())
            count = have[group, kind] if group in regions else len(targets)
            need = needed[kind] if group in regions else "-"
            note = "" if judged else "  (shown only)"
            check.progress(f"  {kind:6} {count:6d} {need:>6}  {source:9} {largest:7.1f} um {over:6d}  {where}{note}")
            if judged and over:
                missed.append(f"{kind} {largest:.1f} um at {where}, {over} {source} over")
            rows.append([level, group, kind, source, count, need, len(members), f"{largest:.2f}", over, where,
                         "judged" if judged else "shown"])
        check(f"distance.{level}.{group}", not missed,
              f"(limit {LIMIT_UM:.0f} um" + (f"; {'; '.join(missed)})" if missed else ")"))

    # Figures for the run records
    out.mkdir(parents=True, exist_ok=True)
    table = out / f"{level}.tsv"
    table.write_text("\n".join("\t".join(map(str, row)) for row in [COLUMNS] + rows) + "\n")
    check.progress(f"{level}: figures in {table}")
    return rows


def final_def(level):
    """The final DEF of a level, which must be as new as the level's latest stage."""
    path = layout.BUILD / level / "final" / f"{level}.def"
    database = layout.latest_database(level)
    if not path.exists():
        raise FileNotFoundError(f"no final layout {path}")
    if path.stat().st_mtime < database.stat().st_mtime:
        raise ValueError(f"{path} is older than {database}")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", nargs="?", default="spares")
    parser.add_argument("--level", action="append", choices=LEVELS, help="a level to check, both by default")
    parser.add_argument("--def", dest="defs", action="append", default=[], help="LEVEL=FILE in place of the final DEF")
    parser.add_argument("--out", type=Path, help="folder of the figures, by default build/checks/spares")
    args = parser.parse_args()

    check = Check(args.name)
    given = dict(pair.split("=", 1) for pair in args.defs)
    out = args.out or layout.BUILD / "checks" / "spares"
    for level in args.level or LEVELS:
        try:
            path = Path(given[level]) if level in given else final_def(level)
            judge(check, level, path, out)
        except (OSError, ValueError, KeyError) as error:
            check(f"inputs.{level}", False, f"({type(error).__name__}: {error})")
    check.finish()


if __name__ == "__main__":
    main()
