#!/usr/bin/env python3
"""Outline of a level from its synthesized size and the target utilization.

Utilization is the area of standard cells and macros over the core area. At
the top level the lane footprints, the channels between them and the notch are
taken out of the core area first.
"""

import json
import math
import sys

import settings

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def lane_outline(values, measure):
    utilization = settings.number(values, "CORE_UTILIZATION") / 100
    # Gates carry no unit name, so the band takes the share that its units have of the named cells
    units = measure["units"]
    cell_area = sum(units.values()) + measure["scan_growth"]
    named = sum(area for unit, area in units.items() if unit)
    band_share = sum(area for unit, area in units.items() if unit in values["BAND_UNITS"]) / named
    band_area = band_share * cell_area
    macros = measure["macros"]
    macro_area = sum(m["width"] * m["height"] for m in macros)
    macro_width = max(m["width"] for m in macros)
    stack = int(values["MACRO_ROWS"]) * max(m["height"] for m in macros)
    columns = int(values["MACRO_COLUMNS"])
    strip = settings.number(values, "NORTH_STRIP")

    # Core area at the target, and the density that the logic gets beside the macros
    core_area = (cell_area + macro_area) / utilization
    density = cell_area / (core_area - macro_area)

    # The logic column between the macro columns takes all but the south band
    column = ((cell_area - band_area) / density - columns * macro_width * strip) / (stack + strip)
    column = max(column, settings.number(values, "LOGIC_COLUMN_MIN"))
    width = snap_up(columns * macro_width + column, SITE_WIDTH)
    height = snap_up(core_area / width, ROW_HEIGHT)
    band = height - stack - strip
    band_density = band_area / (band * width)
    if band_density > settings.number(values, "BAND_DENSITY_MAX"):
        raise SystemExit(f"south band of {band:.1f} um is too low for {band_area:.0f} um2 of logic")

    margin = settings.number(values, "CORE_MARGIN")
    notes = [f"core {width:.2f} x {height:.2f} um, logic column {width - columns * macro_width:.2f} um, "
             f"south band {band:.2f} um at {100 * band_density:.0f}% density",
             f"utilization {100 * (cell_area + macro_area) / (width * height):.1f}% "
             f"({cell_area:.0f} um2 of cells with scan, {macro_area:.0f} um2 of macros), "
             f"logic density {100 * density:.1f}%"]
    return margin, width, height, {}, notes


def main():
    level, measure_path = sys.argv[1], sys.argv[2]
    values = settings.read(level)
    measure = json.load(open(measure_path))
    margin, width, height, extra, notes = OUTLINES[level](values, measure)

    print(f"set die_box {{0 0 {width + 2 * margin:.3f} {height + 2 * margin:.3f}}}")
    print(f"set core_box {{{margin:.3f} {margin:.3f} {margin + width:.3f} {margin + height:.3f}}}")
    for name, value in extra.items():
        print(f"set {name} {{{value}}}")
    for note in notes:
        print(f'puts "flow: {note}"')


OUTLINES = {"swi_lane": lane_outline}

if __name__ == "__main__":
    main()
