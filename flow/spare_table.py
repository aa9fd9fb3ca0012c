#!/usr/bin/env python3
"""Spare cells of a level"""

import os
import re
import sys
from pathlib import Path

FLOW = Path(__file__).parent
KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
CELL_LEFS = [KIT_LEF / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
TIE_TYPES = ["tielo", "tiehi"]
FLOP_TYPES = ["flop", "flopn"]
COLUMNS = ["level", "region", "type", "name", "x_um", "y_um"]
SETTING = re.compile(r"^set\s+([A-Z][A-Z0-9_]*)\s+(\{[^{}]*\}|[^\s{}]+)$")

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)([^;]*);")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
NET = re.compile(r"^\s*-\s+(\S+)([^+;]*)", re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PIN = re.compile(r"-\s+(\S+)[^;]*?\+\s*DIRECTION\s+(\w+)")


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = (0.0, 0.0)
        self.pins = {}

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "OUTPUT" and use not in ("POWER", "GROUND")]

    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")]


class Layout:
    """Placement, ports and connections of a DEF."""

    def __init__(self, path, connections=True):
        text = Path(path).read_text()
        self.path = path
        design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if not design or not units:
            raise ValueError(f"{path} has no DESIGN or UNITS statement")
        self.design = design.group(1)
        self.units = int(units.group(1))

        # Components, with the unplaced ones at None
        self.components = {}
        for name, master, rest in COMPONENT.findall(section(text, "COMPONENTS")):
            placed = PLACEMENT.search(rest)
            self.components[name] = (master, (int(placed.group(1)), int(placed.group(2)), placed.group(3))
                                     if placed else None)

        # Ports and nets, each net as its (instance, pin) pairs, with PIN for a port
        self.ports = {}
        self.nets = {}
        if connections:
            self.ports = {name: direction for name, direction in PIN.findall(section(text, "PINS"))}
            for match in NET.finditer(section(text, "NETS")):
                self.nets[match.group(1)] = CONNECTION.findall(match.group(2))

    def centre(self, name, macros):
        """Centre of a component in um."""
        master, placement = self.components[name]
        if placement is None:
            raise ValueError(f"{plain(name)} is not placed in {self.path}")
        x, y, orientation = placement
        width, height = macros[master].size
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / self.units + width / 2, y / self.units + height / 2


def section(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    if not start:
        raise ValueError(f"no {name} section")
    end = text.find(f"\nEND {name}", start.end())
    if end < 0:
        raise ValueError(f"the {name} section has no end")
    return text[start.end():end]


def plain(name):
    """A DEF name without its escapes."""
    return name.replace("\\", "")


def read_lefs(paths):
    """Class, size and pins of every macro in the LEF files."""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros[words[1]] = Macro(words[1])
            elif macro is None:
                continue
            elif pin is not None:
                if words[0] == "DIRECTION":
                    pin[0] = words[1]
                elif words[0] == "USE":
                    pin[1] = words[1]
                elif words[0] == "END" and words[1:2] == [pin[2]]:
                    macro.pins[pin[2]] = (pin[0], pin[1])
                    pin = None
            elif words[0] == "CLASS":
                macro.kind = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macro.size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = ["", "SIGNAL", words[1]]
            elif words[0] == "END" and words[1:2] == [macro.name]:
                macro = None
    return macros


def macro_lefs(masters, build):
    """LEF of every master that the kit's cell LEFs lack: an SRAM of the kit or a hardened level."""
    paths = []
    for master in sorted(masters):
        candidates = [KIT_LEF / f"{master}.lef", Path(build) / master / "views" / f"{master}.lef"]
        found = [path for path in candidates if path.exists()]
        if not found:
            raise ValueError(f"no LEF of {master} (looked for {', '.join(map(str, candidates))})")
        paths.append(found[0])
    return paths


def read_settings(level):
    """Settings of both levels and the level's own; a line that is not one whole setting fails."""
    values = {}
    for path in (FLOW / "settings.tcl", FLOW / level / "settings.tcl"):
        for number, line in enumerate(path.read_text().splitlines(), 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = SETTING.match(text)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed setting: {text}")
            name, value = match.groups()
            values[name] = value[1:-1].split() if value.startswith("{") else [value]
    return values


def spare_settings(level):
    """Gate mix, tie and flop cells and regions of a level's spares."""
    values = read_settings(level)
    try:
        words = values["SPARE_GATES"]
        cells = {"tielo": values["SPARE_TIE_LOW"], "tiehi": values["SPARE_TIE_HIGH"], "flop": values["SPARE_FLOP"],
                 "flopn": values["SPARE_FALL_FLOP"]}
        regions = {name: values[f"SPARE_SOURCES_{name.upper()}"] for name in values["SPARE_REGIONS"]}
        falling = values["SPARE_FALL_REGIONS"]
    except KeyError as missing:
        raise ValueError(f"no setting {missing} for {level}")
    for kind, cell in cells.items():
        if len(cell) != 1:
            raise ValueError(f"the {kind} spare of {level} is not one cell: {cell}")
        cells[kind] = cell[0]

    # Gates as triples of type, cell and count in a group
    if not words or len(words) % 3:
        raise ValueError(f"SPARE_GATES is not a list of type, cell and count: {words}")
    gates = []
    for gate, master, count in zip(words[0::3], words[1::3], words[2::3]):
        if not re.fullmatch(r"[a-z0-9]+", gate) or not count.isdigit():
            raise ValueError(f"SPARE_GATES has an unparsed entry: {gate} {master} {count}")
        gates.append((gate, master, int(count)))

    # Regions by name, each with its tree sources
    for name, sources in regions.items():
        if not re.fullmatch(r"[a-z0-9_]+", name) or not sources:
            raise ValueError(f"spare region {name} of {level} has no list of tree sources")
    if set(falling) - set(regions):
        raise ValueError(f"SPARE_FALL_REGIONS of {level} names regions outside SPARE_REGIONS: {falling}")
    return {"gates": gates, "cells": cells, "regions": regions, "falling": falling}


def name_pattern(spares):
    """Pattern of a spare's name, with the regions longest first so that ring_west is not read as ring."""
    regions = "|".join(re.escape(region) for region in sorted(spares["regions"], key=len, reverse=True))
    types = "|".join([gate for gate, _, _ in spares["gates"]] + TIE_TYPES + FLOP_TYPES)
    return re.compile(rf"^spare_({regions})_([gf])(\d+)_({types})_(\d+)$")


def parse_name(name, pattern, counts):
    """Region, group and type of a spare, or None where the name breaks the scheme."""
    match = pattern.match(name)
    if not match:
        return None
    region, kind, number, spare_type, index = match.groups()
    index = int(index)
    if kind == "f" and (spare_type not in FLOP_TYPES + ["tielo"] or index != 0):
        return None
    if kind == "g" and (spare_type in FLOP_TYPES or index >= counts.get(spare_type, 1)):
        return None
    return region, f"{kind}{number}", spare_type


def spares(layout, spare_setup, macros):
    """Rows of the table: region, type, name, group, x and y in um. Fails on a name that does not parse."""
    pattern = name_pattern(spare_setup)
    counts = {gate: count for gate, _, count in spare_setup["gates"]}
    rows = []
    bad = []
    for name in layout.components:
        if not plain(name).startswith("spare_"):
            continue
        parsed = parse_name(plain(name), pattern, counts)
        if parsed is None:
            bad.append(plain(name))
            continue
        region, group, spare_type = parsed
        x, y = layout.centre(name, macros)
        rows.append({"region": region, "type": spare_type, "name": plain(name), "group": group,
                     "instance": name, "x": x, "y": y})
    if bad:
        raise ValueError(f"spare names that do not parse ({len(bad)}): {', '.join(sorted(bad)[:5])}")
    if not rows:
        raise ValueError(f"no spare cell in {layout.path}")
    return sorted(rows, key=lambda row: row["name"])


def write_table(level, rows, path):
    lines = ["\t".join(COLUMNS)]
    for row in rows:
        lines.append(f"{level}\t{row['region']}\t{row['type']}\t{row['name']}\t{row['x']:.3f}\t{row['y']:.3f}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spare_table.py LEVEL DEF OUT.tsv")
    level, def_path, out = sys.argv[1:]
    try:
        spare_setup = spare_settings(level)
        print(f"spare_table: {level}: reading {def_path}", flush=True)
        layout = Layout(def_path, connections=False)
        if layout.design != level:
            raise ValueError(f"{def_path} holds {layout.design}, not {level}")
        rows = spares(layout, spare_setup, read_lefs(CELL_LEFS))
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"spare_table: {level}: FAILED {type(error).__name__}: {error}")

    # Write the table, then the count of each region
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    write_table(level, rows, out)
    for region in spare_setup["regions"]:
        own = [row for row in rows if row["region"] == region]
        groups = len({row["group"] for row in own if row["group"].startswith("g")})
        flops = ", ".join(f"{sum(1 for row in own if row['type'] == kind)} {kind}" for kind in FLOP_TYPES)
        print(f"spare_table: {level}: {region}: {len(own)} cells, {groups} groups, {flops}")
    print(f"spare_table: {level}: {len(rows)} spare cells in {out}")


if __name__ == "__main__":
    main()
