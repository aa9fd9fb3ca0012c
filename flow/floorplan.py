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


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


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
    rows = int(values["MACRO_ROWS"])
    stack = rows * max(m["height"] for m in macros) + (rows - 1) * settings.number(values, "MACRO_STACK_GAP")
    columns = int(values["MACRO_COLUMNS"])
    strip = settings.number(values, "NORTH_STRIP")

    # Core area at the target, and the density that the logic gets beside the macros
    core_area = (cell_area + macro_area) / utilization
    density = cell_area / (core_area - macro_area)

    # The logic column between the macro columns takes all but the south band.
    # A column held wider than the target gives for routing keeps the band at
    # its density limit, and the utilization then falls below the target.
    column = ((cell_area - band_area) / density - columns * macro_width * strip) / (stack + strip)
    column = max(column, settings.number(values, "LOGIC_COLUMN_MIN"))
    width = snap_up(columns * macro_width + column, SITE_WIDTH)
    lowest_band = band_area / (settings.number(values, "BAND_DENSITY_MAX") * width)
    # The height snaps down to whole rows, so that the start is at the target or just over it
    height = max(snap_down(core_area / width, ROW_HEIGHT), snap_up(stack + strip + lowest_band, ROW_HEIGHT))
    band = height - stack - strip
    band_density = band_area / (band * width)

    margin = settings.number(values, "CORE_MARGIN")
    notes = [f"core {width:.2f} x {height:.2f} um, logic column {width - columns * macro_width:.2f} um, "
             f"south band {band:.2f} um at {100 * band_density:.0f}% density",
             f"utilization {100 * (cell_area + macro_area) / (width * height):.1f}% "
             f"({cell_area:.0f} um2 of cells with scan, {macro_area:.0f} um2 of macros), "
             f"logic density {100 * density:.1f}%"]
    return margin, width, height, {}, notes


def top_outline(values, measure):
    utilization = settings.number(values, "CORE_UTILIZATION") / 100
    cell_area = sum(measure["units"].values()) + measure["scan_growth"]
    lanes = [m for m in measure["macros"] if m["master"] == "swi_lane"]
    rams = [m for m in measure["macros"] if m["master"] != "swi_lane"]
    ring = [m for m in rams if m["master"] == "fakeram7_256x256"]
    macro_area = sum(m["width"] * m["height"] for m in rams)
    lane_width, lane_height = lanes[0]["width"], lanes[0]["height"]
    ring_width, ring_height = ring[0]["width"], ring[0]["height"]
    count = int(values["LANE_COUNT"])
    if len(lanes) != count:
        raise SystemExit(f"expected {count} lanes, found {len(lanes)}")
    # Lanes stand on a pitch that keeps their pins on the top's tracks
    pitch = snap_up(lane_width + settings.number(values, "LANE_CHANNEL"), settings.number(values, "LANE_PITCH_GRID"))
    channel = pitch - lane_width
    trunk = settings.number(values, "TRUNK_CHANNEL")
    strip = settings.number(values, "PORT_STRIP")
    halo = settings.number(values, "MACRO_HALO")
    notch_x, notch_y = settings.number(values, "NOTCH_WIDTH_SHARE"), settings.number(values, "NOTCH_HEIGHT_SHARE")
    pair = 2 * ring_width + settings.number(values, "RING_PIN_CHANNEL")
    pairs = int(values["RING_PER_ROW"]) // 2
    rows = int(values["RING_ROWS_NORTH_WEST"])

    # Width: the lane row, wide enough for the row buffers and a ring row
    # beside them under the notch, and for a ring row west of the notch
    lane_row = count * lane_width + (count - 1) * channel
    west = settings.number(values, "WEST_CHANNEL")
    buffers = [m for m in rams if m["master"] != "fakeram7_256x256"]
    buffer_pair = sum(m["width"] for m in buffers) + settings.number(values, "RING_PIN_CHANNEL")
    width = max(west + lane_row, west + buffer_pair + 2 * halo + pairs * pair, pairs * pair / (1 - notch_x))
    width = snap_up(width, SITE_WIDTH)

    # Height: the target utilization over the core less lanes, channels and
    # notch, raised where the ring rows need more
    required = (cell_area + macro_area) / utilization
    by_area = (required + lane_row * lane_height) / (width * (1 - notch_x * notch_y))
    under_notch = (strip + lane_height + trunk + ring_height + 2 * halo) / (1 - notch_y)
    north_west = (rows * ring_height + (rows - 1) * settings.number(values, "MACRO_STACK_GAP") + 2 * halo) / notch_y
    # The column west of the notch stacks all of it, with a routing channel
    # between the row under the notch and the lowest row beside the notch
    column = (strip + lane_height + trunk + 2 * halo + (rows + 1) * ring_height
              + (rows - 1) * settings.number(values, "MACRO_STACK_GAP") + settings.number(values, "RING_ROW_CHANNEL"))
    # The height snaps down to the 2.16 um grid from the target's, so that the
    # start is at the target or just over it, unless the macro rows need more
    height = max(snap_down(by_area, 2.16), snap_up(max(under_notch, north_west, column), 2.16))
    notch = (width * (1 - notch_x), height * (1 - notch_y))
    free = width * height - lane_row * lane_height - (width - notch[0]) * (height - notch[1])
    reached = 100 * (cell_area + macro_area) / free

    margin = settings.number(values, "CORE_MARGIN")
    notch_box = (f"{margin + snap_up(notch[0], SITE_WIDTH):.3f} {margin + snap_up(notch[1], ROW_HEIGHT):.3f} "
                 f"{width + 2 * margin:.3f} {height + 2 * margin:.3f}")
    bound = {by_area: "utilization", under_notch: "the ring row under the notch",
             north_west: "the ring rows west of the notch",
             column: "the macro column west of the notch"}[max(by_area, under_notch, north_west, column)]
    notes = [f"core {width:.2f} x {height:.2f} um, height set by {bound}",
             f"utilization {reached:.1f}% of the core less lanes, channels and notch "
             f"({cell_area:.0f} um2 of cells with scan, {macro_area:.0f} um2 of macros)"]
    return margin, width, height, {"notch_box": notch_box}, notes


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


OUTLINES = {"swi_lane": lane_outline, "rorqual_swi": top_outline}

if __name__ == "__main__":
    main()
