#!/usr/bin/env python3
"""Static drop of the top"""

import argparse
import os
import shlex
import subprocess
import sys
import time
import tomllib
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import layout
from verdict import Check

TOP, LANE = "rorqual_swi", "swi_lane"

# Power of each SRAM, counted active, in mW
SRAM_MW = {"fakeram7_256x256": 3.0, "fakeram_256x128": 1.8, "fakeram7_64x256": 1.2}

# Supply of the typical corner, at which the sign-off's drop analysis runs
SUPPLY_V = 0.7

TIMEOUT_S = 1800
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"


def read_config(path):
    """The sign-off configuration with its included files, as one dictionary."""
    config = tomllib.loads(path.read_text())
    included = config.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        for key, value in read_config(Path(name)).items():
            if isinstance(value, dict):
                config.setdefault(key, {}).update(value)
            else:
                config.setdefault(key, value)
    return config


def read_power(path):
    """Instance, cell and total power in watts of each row of a sign-off power report."""
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != POWER_HEADER:
        raise ValueError(f"{path} does not start with the power report's header")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(POWER_HEADER):
            raise ValueError(f"{path} line {number} can't be read: {line!r}")
        rows.append((fields[0], fields[1], float(fields[5])))
    return rows


def read_facts(path):
    """Rows of the layout facts that the router session writes, by kind."""
    facts = {"source": [], "net": [], "resistance": [], "pin": [], "loads": []}
    widths = {"source": 4, "net": 3, "resistance": 3, "pin": 7, "loads": 4}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] not in facts or len(fields) != widths[fields[0]]:
            raise ValueError(f"{path}: line can't be read: {line!r}")
        facts[fields[0]].append(fields[1:])
    return facts


def read_voltages(path):
    """Instance, layer, place and voltage of each pin that the analysis reports."""
    lines = path.read_text().splitlines()
    if not lines or lines[0] != VOLTAGE_HEADER:
        raise ValueError(f"{path} does not start with the voltage file's header")
    rows = []
    for line in lines[1:]:
        fields = line.rsplit(",", 5)
        if len(fields) != 6:
            raise ValueError(f"{path}: line can't be read: {line!r}")
        rows.append((fields[0].replace("\\", ""), fields[2], float(fields[3]), float(fields[4]), float(fields[5])))
    if not rows:
        raise ValueError(f"{path} holds no pin")
    return rows


def drop_pct(volts, kind):
    """Drop below the supply on a power net, or rise above ground on a ground net."""
    return 100 * ((SUPPLY_V - volts) if kind == "POWER" else volts) / SUPPLY_V


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--build", default=str(layout.BUILD))
    parser.add_argument("--out", help="results folder, by default BUILD/checks/NAME")
    parser.add_argument("--config", default=f"signoff/{TOP}.toml",
                        help="the top's sign-off configuration, whose run of the same name holds the top's power")
    parser.add_argument("--signoff", help="folder of the sign-off runs, by default BUILD/signoff")
    parser.add_argument("--powers", choices=["spec", "signoff"], default="spec",
                        help="SRAM and lane powers from the specification, or from the sign-off's power reports")
    parser.add_argument("--lane-factor", type=float, default=1.0,
                        help="scale each lane's current, to give the check's test a failing input")
    parser.add_argument("--detail", action="store_true",
                        help="also write each net's resistor network for checks/ir_breakdown.py")
    parser.add_argument("--lumped", action="store_true",
                        help="each lane pin's share of the current at its middle, as the sign-off's analysis feeds it")
    args = parser.parse_args()

    check = Check(args.name)
    build = Path(args.build)
    out = Path(args.out) if args.out else build / "checks" / args.name
    config_path = Path(args.config)
    runs = Path(args.signoff) if args.signoff else build / "signoff"
    top_report = runs / config_path.stem / "power" / "instances.tsv"
    lane_report = runs / LANE / "power" / "instances.tsv"
    layout.BUILD = build
    check.progress(f"limit from {config_path}, powers from {top_report} and {lane_report}")

    # Read the limit, the layout and both power reports
    try:
        config = read_config(config_path)
        limit = float(config["limits"]["ir_drop_pct"])
        unsupported = sorted(set(config.get("power", {})) & {"sources", "volts", "corner"})
        if unsupported:
            keys = ", ".join(f"power.{key}" for key in unsupported)
            check.stop("inputs", f"{config_path} sets {keys}, which this check does not follow")
        database = layout.latest_database(TOP)
        top_rows = read_power(top_report)
        lane_rows = read_power(lane_report)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        check.stop("inputs", f"{type(error).__name__}: {error}")
    check.progress(f"layout {database}")

    # Sum the cells of both levels
    top_cells = [(name, watts) for name, cell, watts in top_rows if cell not in SRAM_MW and cell != LANE and watts > 0]
    top_cells_w = sum(watts for _, watts in top_cells)
    lane_cells_w = sum(watts for _, cell, watts in lane_rows if cell not in SRAM_MW)
    lane_srams = Counter(cell for _, cell, _ in lane_rows if cell in SRAM_MW)
    top_srams = [(name, cell, watts) for name, cell, watts in top_rows if cell in SRAM_MW]
    lanes = sum(1 for _, cell, _ in top_rows if cell == LANE)
    check.progress(f"top cells {1e3 * top_cells_w:.3f} mW in {len(top_cells)} instances, "
                   f"lane cells {1e3 * lane_cells_w:.3f} mW, {lanes} lanes")

    # Price the SRAMs and the lanes
    if args.powers == "spec":
        sram_loads = [(name, SRAM_MW[cell] / 1e3) for name, cell, _ in top_srams]
        lane_w = lane_cells_w + sum(SRAM_MW[cell] / 1e3 * count for cell, count in lane_srams.items())
        counted = Counter(cell for _, cell, _ in top_srams)
        counted.update({cell: count * lanes for cell, count in lane_srams.items()})
        for cell, count in sorted(counted.items()):
            check.progress(f"{count} {cell} at {SRAM_MW[cell]:.1f} mW")
    else:
        sram_loads = [(name, watts) for name, _, watts in top_srams]
        lane_w = sum(watts for _, _, watts in lane_rows)
        check.progress(f"SRAMs at their reported power, {1e3 * sum(w for _, w in sram_loads):.3f} mW at the top")
    if args.lane_factor != 1.0:
        lane_w *= args.lane_factor
        check.progress(f"lanes at {args.lane_factor:g} times their power")
    loads = top_cells + sram_loads
    loads_w = sum(watts for _, watts in loads)
    check.progress(f"{1e3 * lane_w:.3f} mW a lane, {1e3 * (loads_w + lanes * lane_w):.3f} mW in all, "
                   f"{SUPPLY_V} V at the block pins")
    if args.lumped:
        check.progress("lumped: each lane pin's share of the current at its middle")

    # Run the analysis in the router
    template = os.environ.get("CHECK_IR")
    if not template:
        check.stop("run", "CHECK_IR is not set (tools/checks.mk gives the router command)")
    out.mkdir(parents=True, exist_ok=True)
    for stale in list(out.glob("*.voltage.csv")) + list(out.glob("*.current.csv")) + list(out.glob("*.sp")) + [out / "layout.tsv", out / "taps.tsv"]:
        stale.unlink(missing_ok=True)
    loads_file = out / "loads.tsv"
    loads_file.write_text("".join(f"{name}\t{watts!r}\n" for name, watts in loads if watts > 0))
    environment = dict(os.environ, FLOW_LEVEL=TOP, FLOW_IN=str(database), FLOW_STAGE="ir_drop", FLOW_CORNER="tt",
                       FLOW_BUILD=str(build), CHECK_OUT=str(out), IR_LOADS=str(loads_file),
                       IR_LANE_WATTS=repr(lane_w), IR_VOLTS=repr(SUPPLY_V), IR_LUMPED="1" if args.lumped else "0",
                       IR_DETAIL="1" if args.detail else "0")
    log = out / "ir_drop.log"
    command = template.format(script="checks/ir_drop.tcl", log=log)
    check.progress(f"running the router, log in {log}")
    start = time.time()
    try:
        run = subprocess.run(shlex.split(command), env=environment, stdout=subprocess.DEVNULL,
                             stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        check.stop("run", f"no result after {TIMEOUT_S} s, see {log}")
    except OSError as error:
        check.stop("run", f"{type(error).__name__}: {error}")
    check.progress(f"router session {time.time() - start:.0f} s")
    if run.returncode != 0:
        check.stop("run", f"the router session ended with exit {run.returncode}, see {log}")

    # Read what the session found
    try:
        facts = read_facts(out / "layout.tsv")
        taps = {}
        for line in (out / "taps.tsv").read_text().splitlines():
            name, net, lane, index, layer, x, y, watts = line.split("\t")
            taps[name] = (net, lane, int(index), float(x), float(y), float(watts))
        nets = dict(facts["net"])
        voltages = {net: read_voltages(out / f"{net}.voltage.csv") for net in nets}
        if len(facts["loads"]) != 1:
            raise ValueError("the session wrote no sum of the loads")
        listed, found, given = int(facts["loads"][0][0]), int(facts["loads"][0][1]), float(facts["loads"][0][2])
        pins = {}
        for net, lane, _, _, crossings, _ in facts["pin"]:
            pins.setdefault((lane, net), []).append(int(crossings))
    except (OSError, ValueError) as error:
        check.stop("results", f"{type(error).__name__}: {error}")
    for net, layer, boxes in facts["source"]:
        check.progress(f"{net} fed at {boxes} block pins on {layer}")
    check.progress("resistances " + ", ".join(f"{layer} {float(ohms):.3g}" for layer, ohms in facts["resistance"])
                   + " ohm (a square, a cut)")

    # Hold the session's inputs to the loads above
    kinds = sorted(nets.values())
    check("nets", kinds.count("POWER") >= 1 and kinds.count("GROUND") >= 1,
          f"({', '.join(f'{net} {kind.lower()}' for net, kind in nets.items())})")
    check("loads", found == listed and abs(given - loads_w) <= 1e-9 + 1e-6 * loads_w,
          f"({found} of {listed} loaded instances found, {1e3 * given:.3f} mW)")

    # Every lane pin must meet the straps above it
    blind = [f"{lane} {net} pin {k}" for (lane, net), counts in pins.items() for k, n in enumerate(counts) if n == 0]
    lane_names = sorted({lane for lane, _ in pins})
    for lane in lane_names:
        counts = [f"{net} {len(pins[lane, net])} pins with {sum(pins[lane, net])} crossings"
                  for net in nets if (lane, net) in pins]
        check.progress(f"{lane}: {', '.join(counts)}")
    check("crossings", len(lane_names) == lanes and not blind,
          f"({len(lane_names)} lanes found" + (f"; no crossing on {', '.join(blind[:4])})" if blind else ")"))
    for net in nets:
        tapped = sum(watts for tap_net, _, _, _, _, watts in taps.values() if tap_net == net)
        check(f"taps.{net}", abs(tapped - lanes * lane_w) <= 1e-9 + 1e-6 * lane_w * lanes,
              f"({sum(1 for tap in taps.values() if tap[0] == net)} taps carry {1e3 * tapped:.3f} mW)")

    # Name a reporting pin by its kind
    srams = {name for name, _, _ in top_srams}

    def describe(instance, x, y):
        if instance in taps:
            net, lane, index, x, y, _ = taps[instance]
            return "lane pin", f"{lane} {net} pin {index} ({x:.3f}, {y:.3f})"
        kind = "SRAM" if instance in srams else "cell"
        return kind, f"{instance} ({x:.3f}, {y:.3f})"

    # Judge each rail at its worst pin
    for net, kind in nets.items():
        worst = {}
        for row in voltages[net]:
            group, place = describe(row[0], row[2], row[3])
            pct = drop_pct(row[4], kind)
            if group not in worst or pct > worst[group][0]:
                worst[group] = (pct, row[4], place)
        for group, (pct, volts, place) in sorted(worst.items()):
            check.progress(f"{net} worst {group}: {pct:.2f}% ({volts:.4f} V) at {place}")
        group = max(worst, key=lambda name: worst[name][0])
        pct, volts, place = worst[group]
        check(net, pct <= limit, f"({pct:.2f}%, {volts:.4f} V, at {group} {place}; limit {limit:g}%)")

    check.finish()


if __name__ == "__main__":
    main()
