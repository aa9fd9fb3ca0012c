#!/usr/bin/env python3
"""Test of the layout figures check"""

import copy
import json
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import layout
from verdict import Check

LANE, TOP = "swi_lane", "rorqual_swi"


def slvt_lane(facts):
    cells = [i for i in facts["latest"][LANE]["instances"] if i[2] == "cell"]
    for instance in cells[: len(cells) // 3]:
        instance[1] = instance[1].rsplit("_", 1)[0] + "_SL"


def wide_channel(facts):
    lanes = sorted((i for i in facts["latest"][TOP]["instances"] if i[2] == "block"), key=lambda i: i[3][0])
    shift = 13.0 - (lanes[5][3][0] - lanes[4][3][2])
    for lane in lanes[5:]:
        lane[3] = [lane[3][0] + shift, lane[3][1], lane[3][2] + shift, lane[3][3]]


def crowd_lane(facts):
    for instance in facts["start"][LANE]["instances"]:
        if instance[2] == "cell":
            box = instance[3]
            box[2] = box[0] + 1.5 * (box[2] - box[0])


# Each break and the item that must fail
BREAKS = [(slvt_lane, "slvt.swi_lane"), (wide_channel, "lane_channels"), (crowd_lane, "utilization.swi_lane")]


def run(folder, facts):
    command = [sys.executable, "checks/layout_figures.py", "layout_figures_test"]
    for level in (LANE, TOP):
        for part, option in (("latest", "facts"), ("start", "start")):
            path = folder / f"{level}.{part}.json"
            path.write_text(json.dumps(facts[part][level]))
            command.append(f"--{option}={level}={path}")
    return subprocess.run(command, capture_output=True, text=True)


def main():
    folder = Path(sys.argv[1] if len(sys.argv) > 1 else layout.BUILD / "checks/tests/layout_figures")
    folder.mkdir(parents=True, exist_ok=True)
    latest = {level: layout.latest_database(level) for level in (LANE, TOP)}
    good = {"latest": {level: json.loads(path.with_suffix(".facts.json").read_text()) for level, path in latest.items()},
            "start": {level: json.loads(path.with_name("5_scan.facts.json").read_text()) for level, path in latest.items()}}
    result = run(folder, good)
    items = {line.split(": ")[1] for line in result.stdout.splitlines() if ": ok" in line}
    check = Check("layout_figures_test")
    for number, (breaking, item) in enumerate(BREAKS, 1):
        facts = copy.deepcopy(good)
        breaking(facts)
        broken = run(folder, facts)
        ok = item in items and broken.returncode == 1 and f"layout_figures_test: {item}: FAILED" in broken.stdout
        if not check(f"{item} passes the latest facts and fails break {number}", ok):
            print(result.stdout + broken.stdout)
    check.finish()


if __name__ == "__main__":
    main()
