#!/usr/bin/env python3
"""SLVT share, utilization and lane channels"""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
sys.path.insert(0, str(Path(__file__).parent.parent / "flow"))
import check_floorplan
import layout
import settings
from verdict import Check

SLVT_SHARE = 28.0
CHANNEL = 12.0
LANE, TOP = "swi_lane", "rorqual_swi"
FILL = re.compile(r"^(FILLER|DECAP)")


def without_fill(facts):
    """Facts with the filler cells marked as fill, which the facts of a stage count as cells."""
    for instance in facts["instances"]:
        if instance[2] == "cell" and FILL.match(instance[1]):
            instance[2] = "fill"
    return facts


def vt_counts(facts):
    cells = [i for i in facts["instances"] if i[2] == "cell"]
    slvt = sum(1 for i in cells if i[1].endswith("_ASAP7_75t_SL"))
    return slvt, len(cells)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--facts", action="append", default=[], help="LEVEL=FILE in place of the latest stage's")
    parser.add_argument("--start", action="append", default=[], help="LEVEL=FILE in place of the scan stage's")
    args = parser.parse_args()

    check = Check(args.name)
    given = dict(pair.split("=", 1) for pair in args.facts)
    given_start = dict(pair.split("=", 1) for pair in args.start)
    facts = {}
    start = {}
    try:
        for level in (LANE, TOP):
            path = Path(given[level]) if level in given else layout.latest_database(level).with_suffix(".facts.json")
            facts[level] = without_fill(json.loads(path.read_text()))
            start_path = Path(given_start[level]) if level in given_start else path.with_name("5_scan.facts.json")
            start[level] = json.loads(start_path.read_text())
            check.progress(f"{level}: {path} ({facts[level]['stage']}), start from {start[level]['stage']}")
            if facts[level].get("level") != level or start[level].get("level") != level:
                check.stop("inputs", f"{path} or the start beside it does not hold {level}")
        lanes = [i for i in facts[TOP]["instances"] if i[2] == "block" and i[1] == LANE]
        values = {level: settings.read(level) for level in facts}
    except (OSError, ValueError, KeyError, IndexError) as error:
        check.stop("inputs", f"{type(error).__name__}: {error}")

    # SLVT share of the standard cells, per level and over the eight lanes and the top
    counts = {level: vt_counts(facts[level]) for level in facts}
    for level, (slvt, cells) in counts.items():
        share = 100 * slvt / cells if cells else 100.0
        check(f"slvt.{level}", cells > 0 and share <= SLVT_SHARE,
              f"({slvt} of {cells} cells, {share:.1f}%, limit {SLVT_SHARE:.0f}%)")
    slvt = counts[TOP][0] + len(lanes) * counts[LANE][0]
    cells = counts[TOP][1] + len(lanes) * counts[LANE][1]
    check("slvt.overall", len(lanes) == 8 and 100 * slvt / cells <= SLVT_SHARE,
          f"({slvt} of {cells} cells with {len(lanes)} lanes, {100 * slvt / cells:.1f}%, limit {SLVT_SHARE:.0f}%)")

    # Starting utilization as the plan defines it, the target at least and at
    # most 6 points over it, with the figure of the latest stage and the spare
    # cells' share of the cell area beside it
    for level in facts:
        reached = check_floorplan.start_utilization(start[level])
        target = settings.number(values[level], "CORE_UTILIZATION")
        area = {"all": 0.0, "spare": 0.0}
        for name, _, kind, box, *_ in facts[level]["instances"]:
            if kind != "cell":
                continue
            size = (box[2] - box[0]) * (box[3] - box[1])
            area["all"] += size
            if name.startswith("spare_"):
                area["spare"] += size
        share = 100 * area["spare"] / area["all"] if area["all"] else 0.0
        check(f"utilization.{level}", target <= reached <= target + 6,
              f"({reached:.1f}% of the free core at the start, {check_floorplan.plan_utilization(facts[level]):.1f}% "
              f"at {facts[level]['stage']}, target {target:.0f}% to {target + 6:.0f}%; spare cells "
              f"{area['spare']:.0f} um2, {share:.1f}% of the cell area)")

    # Plain channels between neighbouring lanes
    boxes = [lane[3] for lane in sorted(lanes, key=lambda lane: lane[3][0])]
    channels = [right[0] - left[2] for left, right in zip(boxes, boxes[1:])]
    check("lane_channels", len(channels) == 7 and max(channels) <= CHANNEL,
          f"({min(channels):.2f} to {max(channels):.2f} um between {len(boxes)} lanes, limit {CHANNEL:.0f} um)"
          if channels else "(no lanes)")
    check.finish()


if __name__ == "__main__":
    main()
