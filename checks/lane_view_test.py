#!/usr/bin/env python3
"""Test of the lane view check: a view with one port's setup arcs lowered must fail that port's group"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import flat
import layout
import lane_view
from verdict import Check

CORNER = "SS"
# Every run goes under the check's own name, so that the rows of
# signoff/pending cover its items as they do at sign-off
NAME = "lane_view"
# Port and group of each case: a core-side input, and a sensor data input,
# whose group no open item may cover
CASES = [("step_valid", "step"), ("srx_data[0]", "srx")]
# More than the tolerance, and less than the port's setup slack, so that the
# port still times and reads this much above the flat timing
LOWER_PS = 20.0


def lowered(text, port, delta):
    """A view whose setup arcs at PORT require DELTA ps less, every value of their tables."""
    start = re.search(rf'\n\s*pin\("{re.escape(port)}"\)\s*\{{', text)
    if not start:
        raise SystemExit(f"lane_view_test: no pin {port} in the view")
    index, depth = start.end() - 1, 0
    while True:
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            break
        index += 1
    body = text[start.start():index + 1]
    arcs = 0

    def lower(group):
        nonlocal arcs
        if not re.search(r"timing_type\s*:\s*setup_(rising|falling)\s*;", group.group()):
            return group.group()
        arcs += 1
        return re.sub(r'values\(([^;]*)\);', lambda values: "values(" + re.sub(
            r"-?\d+(?:\.\d*)?(?:e-?\d+)?", lambda value: f"{float(value.group()) - delta:.2f}", values.group(1)) + ");",
            group.group())

    changed = re.sub(r"timing\(\)\s*\{(?:[^{}]|\{[^{}]*\})*\}", lower, body)
    if not arcs:
        raise SystemExit(f"lane_view_test: pin {port} has no setup arc")
    return text[:start.start()] + changed + text[index + 1:], arcs


def run(folder, flat_folder, views=(), reuse=True):
    command = [sys.executable, "checks/lane_view.py", NAME, "--out", str(folder), "--flat", str(flat_folder),
               "--corners", CORNER, *(f"--view={view}" for view in views)] + (["--reuse-flat"] if reuse else [])
    return subprocess.run(command, capture_output=True, text=True)


def item(result, group):
    """The verdict line of one item of a run, or an empty string."""
    return next((line for line in result.stdout.splitlines() if line.startswith(f"{NAME}: {CORNER}.{group}: ")), "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", nargs="?", default=layout.BUILD / "checks/tests/lane_view")
    parser.add_argument("--flat", default=flat.OUT, help="folder of the flat timing sessions, run by the check")
    args = parser.parse_args()
    folder = Path(args.folder)
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)

    check = Check("lane_view_test")
    if LOWER_PS <= lane_view.TOLERANCE_PS:
        raise SystemExit(f"lane_view_test: lower by more than the check's tolerance, {lane_view.TOLERANCE_PS} ps")
    # The flow's view first, with the flat session of the corner run if it is not current
    good = run(folder / "good", args.flat, reuse=False)
    if not check("the check reads its inputs", good.returncode in (0, 1) and f"{NAME}: inputs" not in good.stdout):
        print(good.stdout[-3000:], good.stderr[-2000:])
        check.finish()
    view = layout.BUILD / flat.LANE / "views" / f"{flat.LANE}_{CORNER.lower()}.lib"
    for port, group in CASES:
        line = item(good, group)
        if not check(f"{CORNER}.{group} passes with the flow's view", ": ok " in line, f"({line})"):
            print(good.stdout[-3000:])

        # Lower the port's setup arcs in a copy of the view
        text, arcs = lowered(view.read_text(), port, LOWER_PS)
        case = "lowered_" + re.sub(r"\W+", "_", port).strip("_")
        broken = folder / f"{flat.LANE}_{CORNER.lower()}_{case}.lib"
        broken.write_text(text)
        check.progress(f"{broken}: {arcs} setup arcs of {port} lowered by {LOWER_PS:.0f} ps")
        result = run(folder / case, args.flat, [f"{CORNER}={broken}"])

        # The group fails at that port, and no open item covers it
        line = item(result, group)
        ok = result.returncode == 1 and ": FAILED " in line and f"/{port} " in line \
            and f"{NAME}: {CORNER}.{group} is open" not in result.stdout
        if not check(f"{CORNER}.{group} fails at {port} with the lowered view", ok,
                     f"(exit {result.returncode}; {line})"):
            print(result.stdout[-3000:])
        others = [other for other in result.stdout.splitlines() if ": FAILED" in other and f"{CORNER}.{group}:" not in other]
        expected = [other for other in good.stdout.splitlines() if ": FAILED" in other and f"{CORNER}.{group}:" not in other]
        check(f"no group other than {group} changes its verdict", sorted(others) == sorted(expected),
              f"({len(others)} other groups fail, {len(expected)} with the flow's view)")
    check.finish()


if __name__ == "__main__":
    main()
