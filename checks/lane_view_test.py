#!/usr/bin/env python3
"""Test of the lane view check: a view with one setup arc lowered must fail that port's group"""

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
PORT = "step_valid"
GROUP = "step"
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


def run(name, folder, flat_folder, views=(), reuse=True):
    command = [sys.executable, "checks/lane_view.py", name, "--out", str(folder), "--flat", str(flat_folder),
               "--corners", CORNER, *(f"--view={view}" for view in views)] + (["--reuse-flat"] if reuse else [])
    return subprocess.run(command, capture_output=True, text=True)


def item(result, name):
    """The verdict line of one item of a run, or an empty string."""
    return next((line for line in result.stdout.splitlines() if line.startswith(f"{name}: {CORNER}.{GROUP}: ")), "")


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
    good = run("lane_view_good", folder / "good", args.flat, reuse=False)
    if not check("the check reads its inputs", good.returncode in (0, 1) and "lane_view_good: inputs" not in good.stdout):
        print(good.stdout[-3000:], good.stderr[-2000:])
        check.finish()
    line = item(good, "lane_view_good")
    if not check(f"{CORNER}.{GROUP} passes with the flow's view", ": ok " in line, f"({line})"):
        print(good.stdout[-3000:])

    view = layout.BUILD / flat.LANE / "views" / f"{flat.LANE}_{CORNER.lower()}.lib"
    text, arcs = lowered(view.read_text(), PORT, LOWER_PS)
    broken = folder / f"{flat.LANE}_{CORNER.lower()}_lowered.lib"
    broken.write_text(text)
    check.progress(f"{broken}: {arcs} setup arcs of {PORT} lowered by {LOWER_PS:.0f} ps")
    result = run("lane_view_lowered", folder / "lowered", args.flat, [f"{CORNER}={broken}"])
    line = item(result, "lane_view_lowered")
    ok = result.returncode == 1 and ": FAILED " in line and f"/{PORT} " in line
    if not check(f"{CORNER}.{GROUP} fails at {PORT} with the lowered view", ok, f"({line})"):
        print(result.stdout[-3000:])
    others = [other for other in result.stdout.splitlines() if ": FAILED" in other and f"{CORNER}.{GROUP}:" not in other]
    expected = [other.replace("lane_view_good", "lane_view_lowered") for other in good.stdout.splitlines()
                if ": FAILED" in other]
    check("no other group changes its verdict", sorted(others) == sorted(expected),
          f"({len(others)} other groups fail, {len(expected)} with the flow's view)")
    check.finish()


if __name__ == "__main__":
    main()
