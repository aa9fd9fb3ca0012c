#!/usr/bin/env python3
"""Clock trees of the flat design"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import flat
import layout
import simulate
from verdict import Check

# Targets of the plan, in ps
INSERTION = {"core_clk": 646, "cfg_clk": 765, "srx": 380}
REGION_SKEW = 60
CORE_SKEW = 120
SRX_SKEW = 60
TAP_MATCH = 30
TAP_LEAST = 300

LANES = 8
GATES = {"ring_west": "u_gate_ring_west.u_icg", "ring_east": "u_gate_ring_east.u_icg", "gather": "u_gate_gather.u_icg"}
TRUNK_REGIONS = [f"lane{k}" for k in range(LANES)] + list(GATES) + ["core"]
TITLES = {"ring_west": "West ring half", "ring_east": "East ring half", "gather": "Output gather",
          "core": "Ungated core"} | {f"lane{k}": f"Lane {k}" for k in range(LANES)}
CFG_MUX = "u_clock_root.u_cfg_mux.u_mux"
INSTANCE = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
MODEL = re.compile(r"^module\s+(\w+)\b.*?;(.*?)^endmodule", re.M | re.S)
SLEW = re.compile(r"^\s*set_max_transition\b(.*)$", re.M)


class Network:
    """The clock network of one session: pins with their parents, arrivals and slews."""

    def __init__(self, folder):
        self.pins = {row["pin"]: row for row in flat.read_table(folder / "clock_pins.tsv")}
        self.edges = {row["clock"]: {"rise": float(row["rise"]), "fall": float(row["fall"])}
                      for row in flat.read_table(folder / "clocks.tsv")}
        self.gates = flat.read_table(folder / "gates.tsv")
        self.sinks = {name: row for name, row in self.pins.items() if row["sink_edge"] in ("rise", "fall")}
        self.regions = {}

    def clock(self, name):
        clocks = self.pins[name]["clocks"]
        return clocks.split(",")[0] if clocks else ""

    def arrival(self, name, edge="rise"):
        value = self.pins[name][f"max_{edge}"]
        if value == "-":
            raise ValueError(f"no arrival at {name}")
        return float(value)

    def latency(self, name):
        edge = self.pins[name]["sink_edge"]
        return self.arrival(name, edge) - self.edges[self.clock(name)][edge]

    def region(self, name):
        """Region of a pin: its lane, the top gate whose output it lies below, or the ungated core."""
        lane = re.match(r"u_lane(\d+)/", name)
        if lane:
            return f"lane{lane.group(1)}"
        path = []
        node = name
        while node not in self.regions:
            path.append(node)
            gate = [region for region, cell in GATES.items() if node == f"{cell}/GCLK"]
            parent = self.pins[node]["parent"] if node in self.pins else "-"
            if gate or parent == "-":
                self.regions[node] = gate[0] if gate else "core"
                break
            node = parent
        found = self.regions[node]
        for node in path:
            self.regions[node] = found
        return found

    def ancestors(self, name):
        chain = []
        while name != "-":
            chain.append(name)
            name = self.pins[name]["parent"]
        return chain

    def common_ancestor(self, names):
        """The deepest pin of the network that every pin of a list lies below."""
        first = self.ancestors(names[0])
        depth = {pin: index for index, pin in enumerate(first)}
        deepest = 0
        for name in names[1:]:
            node = name
            while node not in depth:
                node = self.pins[node]["parent"]
            deepest = max(deepest, depth[node])
        return first[deepest]


def cell_outputs():
    """Output pins of each kit cell in every Vt, from the kit's cell models."""
    outputs = {}
    for path in sorted(simulate.KIT_MODELS.glob("asap7sc7p5t_*_RVT_*.v")):
        for name, body in MODEL.findall(path.read_text()):
            lines = re.findall(r"^\s*output\s+([^;]+);", body, re.M)
            pins = {pin.strip() for line in lines for pin in line.split(",")}
            for vt in ("R", "L", "SL"):
                outputs[re.sub(r"_R$", f"_{vt}", name)] = pins
    if not outputs:
        raise FileNotFoundError(f"no cell models in {simulate.KIT_MODELS}")
    return outputs


def find_divider(netlist, network):
    """(mux input, clock pin) of the CFG_CLK divider: the register that one input of the
    CFG_CLK mux reaches back through cells of one input, whose clock pin is a sink."""
    outputs = cell_outputs()
    cells = {}
    drivers = {}
    for cell, name, body in INSTANCE.findall(Path(netlist).read_text()):
        pins = dict(CONNECTION.findall(body))
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                drivers[net] = name
    if CFG_MUX not in cells:
        raise ValueError(f"no {CFG_MUX} in {netlist}")

    # Walk back from each mux input while the driver has one input
    found = []
    cell, pins = cells[CFG_MUX]
    for pin, net in sorted(pins.items()):
        if pin in outputs.get(cell, ()):
            continue
        name = drivers.get(net)
        seen = set()
        while name and name not in seen:
            seen.add(name)
            kind, connections = cells[name]
            inputs = [wire for port, wire in connections.items() if port not in outputs.get(kind, ())]
            if len(inputs) != 1:
                break
            name = drivers.get(inputs[0])
        if name:
            found += [(pin, f"{name}/{port}") for port in cells[name][1] if f"{name}/{port}" in network.sinks]
    if len(found) != 1:
        raise ValueError(f"{len(found)} inputs of {CFG_MUX} lead back to a register's clock pin, not one: {found}")
    return found[0]


def spread(values):
    return max(values) - min(values) if values else 0.0


def slew_limit(mode, folder):
    """The clock-path slew limit of a mode's constraints in ps, or None where they set none."""
    limits = []
    for path in (Path(folder) / "swi_common.sdc", Path(folder) / f"{flat.TOP}.{mode}.sdc"):
        for arguments in SLEW.findall(Path(path).read_text()):
            if "-clock_path" not in arguments:
                continue
            number = re.search(r"(?<![\w$-])(\d+(?:\.\d+)?)\b", arguments)
            if not number:
                raise ValueError(f"{path}: unparsed clock-path slew limit: set_max_transition{arguments}")
            limits.append(float(number.group(1)))
    return min(limits) if limits else None


def judge_corner(check, corner, network, divider):
    """Insertion, skew and taps of one corner in functional mode; returns the corner's table columns."""
    # Sinks by clock, and by region and clock for the skew; a divider's clock
    # pin takes an early trunk point on purpose and stays out of the skew
    insertion = {}
    groups = {}
    for name in network.sinks:
        clock = network.clock(name)
        if clock == "core_clk":
            keys = [network.region(name), clock]
        elif clock == "cfg_clk" or clock.startswith("srx"):
            keys = [clock]
        else:
            raise ValueError(f"sink {name} on clock '{clock}' in functional mode")
        insertion.setdefault(clock, []).append(network.latency(name))
        if network.pins[name]["generator"] != "1" and name != divider:
            for key in keys:
                groups.setdefault(key, []).append(name)
    latencies = {key: [network.latency(name) for name in names] for key, names in groups.items()}

    # Insertion to any sink
    for clock in ["core_clk", "cfg_clk"] + [f"srx{k}_clk" for k in range(LANES)]:
        values = insertion.get(clock)
        if not check(f"{corner}.sinks.{clock}", bool(values), f"({len(values or [])} sinks)"):
            continue
        limit = INSERTION["srx" if clock.startswith("srx") else clock]
        check(f"{corner}.insertion.{clock}", max(values) <= limit,
              f"({min(values):.1f} to {max(values):.1f} ps, limit {limit} ps)")

    # Skew within each lane and top region, over every core sink, and per sensor clock
    for key in TRUNK_REGIONS + ["cfg_clk"]:
        values = latencies.get(key, [])
        check(f"{corner}.skew.{key}", bool(values) and spread(values) <= REGION_SKEW,
              f"({spread(values):.1f} ps over {len(values)} sinks, limit {REGION_SKEW} ps)")
    check(f"{corner}.skew.core_clk", spread(latencies["core_clk"]) <= CORE_SKEW,
          f"({spread(latencies['core_clk']):.1f} ps over {len(latencies['core_clk'])} sinks, limit {CORE_SKEW} ps)")
    for k in range(LANES):
        values = latencies.get(f"srx{k}_clk", [])
        check(f"{corner}.skew.srx{k}_clk", bool(values) and spread(values) <= SRX_SKEW,
              f"({spread(values):.1f} ps, limit {SRX_SKEW} ps)")

    # Taps: the lanes' clock pins, the top gates' clock pins, and where the ungated core leaves the trunk
    taps = {}
    for k in range(LANES):
        entries = [name for name, row in network.pins.items() if name.startswith(f"u_lane{k}/")
                   and not row["parent"].startswith(f"u_lane{k}/") and "core_clk" in row["clocks"].split(",")]
        if not entries:
            raise ValueError(f"no clock pin of u_lane{k} on core_clk")
        taps[f"lane{k}"] = min(network.arrival(name) for name in entries)
    for region, cell in GATES.items():
        taps[region] = network.arrival(f"{cell}/CLK")
    core = groups.get("core", [])
    if not core:
        raise ValueError("no sink in the ungated core")
    branch = network.common_ancestor(core)
    taps["core"] = network.arrival(branch)
    check.progress(f"{corner}: the ungated core leaves the trunk at {branch}")

    lane_taps = [taps[f"lane{k}"] for k in range(LANES)]
    check(f"{corner}.lane_taps", spread(lane_taps) <= TAP_MATCH,
          f"({min(lane_taps):.1f} to {max(lane_taps):.1f} ps, matched within {spread(lane_taps):.1f} ps, "
          f"limit {TAP_MATCH} ps)")
    # The plan sets the tap's least latency at SS, where the gate enables are tightest
    if corner == "SS":
        for region in TRUNK_REGIONS[:-1]:
            check(f"{corner}.tap.{region}", taps[region] >= TAP_LEAST,
                  f"({taps[region]:.1f} ps, at least {TAP_LEAST} ps)")

    columns = {}
    for region in TRUNK_REGIONS:
        leaves = [value - taps[region] for value in latencies.get(region, [])]
        columns[region] = (taps[region], min(leaves), max(leaves)) if leaves else (taps[region], None, None)
    return columns


def judge_session(check, corner, mode, network, limit, reach):
    """Gate enables and clock slew of one corner and mode; returns the worst enable slack by region."""
    worst = {}
    if not check(f"{corner}.{mode}.gates", bool(network.gates), f"({len(network.gates)} clock gates)"):
        return worst
    for row in network.gates:
        pin = row["pin"]
        if "-" in (row["setup"], row["hold"]) or not row["setup"]:
            check(f"{corner}.{mode}.enable.{pin}", False, "(no enable check)")
            continue
        setup, hold = float(row["setup"]), float(row["hold"])
        check(f"{corner}.{mode}.enable.{pin}", setup >= 0 and hold >= 0,
              f"(setup slack {setup:.1f} ps, hold slack {hold:.1f} ps)")
        region = network.region(pin.replace("/ENA", "/GCLK")) if "/" in pin else "core"
        worst[region] = min(worst.get(region, setup), setup)
    if mode != "func":
        missing = reach - set(network.sinks)
        check(f"{corner}.{mode}.reach", not missing,
              f"({len(missing)} sinks of functional mode carry no clock, such as {sorted(missing)[:2]})" if missing
              else f"({len(network.sinks)} sinks)")
    if limit is None:
        check.progress(f"{corner} {mode}: the constraints set no clock-path slew limit")
        return worst
    slews = {name: float(row["slew"]) for name, row in network.pins.items() if row["slew"] != "-"}
    over = sorted((value, name) for name, value in slews.items() if value > limit)
    check(f"{corner}.{mode}.clock_slew", not over and bool(slews),
          f"({len(over)} of {len(slews)} clock pins over {limit:.0f} ps, worst {over[-1][1]} {over[-1][0]:.1f} ps)"
          if over else f"({len(slews)} clock pins, worst {max(slews.values(), default=0):.1f} ps, limit {limit:.0f} ps)")
    return worst


def cell(value):
    return "--" if value is None else f"{value:.0f}"


def write_table(path, columns, enables, source):
    header = ["Region", "Tap SS (ps)", "Leaf SS (ps)", "Tap FF (ps)", "Leaf FF (ps)", "Enable func (ps)",
              "Enable shift (ps)"]
    rows = []
    for region in TRUNK_REGIONS:
        ss, ff = columns["SS"][region], columns["FF"][region]
        rows.append([TITLES[region], cell(ss[0]), f"{cell(ss[1])} to {cell(ss[2])}", cell(ff[0]),
                     f"{cell(ff[1])} to {cell(ff[2])}", cell(enables["func"].get(region)),
                     cell(enables["shift"].get(region))])
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [f".. Written by checks/clock_tree.py from {source}", "", rule,
             " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--reuse", help="judge the sessions in REUSE/CORNER_MODE without running the timer")
    parser.add_argument("--table", default=str(layout.BUILD / "checks/trunk_table.rst"),
                        help="trunk table, as reStructuredText")
    parser.add_argument("--constraints", default="constraints", help="folder of the constraints")
    parser.add_argument("--netlist", help="top netlist in which to find the CFG_CLK divider; by default the "
                        "latest layout's, and none with --reuse")
    args = parser.parse_args()

    check = Check(args.name)
    try:
        folders = flat.folders(check, args.reuse)
        networks = {key: Network(folder) for key, folder in folders.items()}
        limits = {mode: slew_limit(mode, args.constraints) for mode in flat.MODES}

        # Find the CFG_CLK divider in the netlist the sessions read
        netlist = args.netlist or (None if args.reuse else layout.sources(flat.TOP, "SS")[0])
        divider = None
        if netlist:
            pin, divider = find_divider(netlist, networks[("SS", "func")])
            check.progress(f"the CFG_CLK divider is {divider.rsplit('/', 1)[0]}, which reaches {CFG_MUX}/{pin}")
        else:
            check.progress("no netlist with --reuse, so the CFG_CLK divider, unless a generator, counts in the skew")

        columns = {}
        enables = {"func": {}, "shift": {}}
        for corner in flat.CORNERS:
            functional = networks[(corner, "func")]
            columns[corner] = judge_corner(check, corner, functional, divider)
            for mode in flat.MODES:
                worst = judge_session(check, corner, mode, networks[(corner, mode)], limits[mode],
                                      set(functional.sinks))
                if corner == "SS":
                    enables[mode] = worst
    except (OSError, ValueError, KeyError, RuntimeError) as error:
        check.stop("inputs", f"{type(error).__name__}: {error}")

    source = (Path(folders[("SS", "func")]) / "session.log")
    write_table(args.table, columns, enables, f"the timing sessions in {source.parent.parent}")
    check.progress(f"trunk table in {args.table}")
    print(Path(args.table).read_text(), end="")
    check.finish()


if __name__ == "__main__":
    main()
