#!/usr/bin/env python3
"""The routed-layout check passes a good level and fails each broken copy of it."""

import json
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
FILES = ["final/layout.json", "pnr/10_final.facts.json", "pnr/9_route.drc.rpt"] + \
    [f"final/timing_{c}.json" for c in CORNERS] + [f"final/report_{c}.log" for c in CORNERS] + \
    [f"final/timing_{c}_{m}.gaps.rpt" for c in CORNERS for m in ("func", "shift")]


def edit_json(path, change):
    data = json.loads(path.read_text())
    change(data)
    path.write_text(json.dumps(data))


def unrouted(root):
    edit_json(root / "final/layout.json", lambda d: d.update(unrouted_nets=3, unrouted_examples=["net7"]))


def open_supply(root):
    edit_json(root / "final/layout.json", lambda d: d.update(open_supply_pins=2))


def marker(root):
    with (root / "pnr/9_route.drc.rpt").open("a") as out:
        out.write("violation type: Metal Spacing\n\tsrcs: net:a net:b\n\tbbox = (1, 1) - (2, 2) on Layer M2\n")


def crossed_macros(root):
    def move(facts):
        blocks = [i for i in facts["instances"] if i[2] in ("macro", "block")]
        blocks[1][3] = list(blocks[0][3])
    edit_json(root / "pnr/10_final.facts.json", move)


def unconstrained(root):
    edit_json(root / "final/timing_tt.json", lambda d: d["modes"]["shift"].update(unconstrained=4))


def untimed(root, names):
    """Leave NAMES unconstrained in shift mode at every corner, in the count and in the report's list."""
    for corner in CORNERS:
        edit_json(root / f"final/timing_{corner}.json", lambda d: d["modes"]["shift"].update(unconstrained=len(names)))
        with (root / f"final/timing_{corner}_shift.gaps.rpt").open("a") as out:
            out.write("".join(f"  {name}\n" for name in names))


def unmatched(root):
    with (root / "final/report_ff.log").open("a") as out:
        out.write("[WARNING STA-0363] pin 'u_nothing/A' not found.\n")


def setup_miss(root):
    edit_json(root / "final/timing_ss.json", lambda d: d["modes"]["func"].update(setup_wns_ps=-12.5))


def hold_miss(root):
    edit_json(root / "final/timing_ff.json", lambda d: d["modes"]["shift"].update(hold_wns_ps=-3.0))


# Each break and the check that must catch it
BREAKS = [(unrouted, "unrouted nets"), (open_supply, "supply pins on a net"), (marker, "router DRC markers"),
          (crossed_macros, "macros legal"), (unconstrained, "shift tt endpoints constrained"),
          (unmatched, "constraints match at ff"), (setup_miss, "setup/func/SS slack"),
          (hold_miss, "hold/shift/FF slack")]


def copy_level(root, level):
    for file in FILES:
        (root / file).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(Path("build") / level / file, root / file)


def run(level, build, pending):
    return subprocess.run([sys.executable, str(Path(__file__).with_name("check_layout.py")), level,
                           "--build", str(build), "--pending", str(pending)],
                          capture_output=True, text=True)


def main():
    level = sys.argv[1]
    passed = failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)
        empty = scratch / "pending"
        empty.write_text("")

        # The real level must pass, or the test has nothing to break
        good = run(level, Path("build"), empty)
        if good.returncode != 0:
            print(good.stdout)
            sys.exit(f"test: {level} does not pass the check as built, so no break can be told apart")

        for breaker, name in BREAKS:
            root = scratch / breaker.__name__ / level
            copy_level(root, level)
            breaker(root)
            result = run(level, root.parent, empty)
            line = next((l for l in result.stdout.splitlines() if l.startswith(f"check: {name}:")), "")
            if result.returncode == 1 and "FAILED" in line:
                passed += 1
                print(f"test: {breaker.__name__} is caught: {line[len('check: '):]}")
            else:
                failed += 1
                print(f"test: {breaker.__name__} is NOT caught by '{name}' (exit {result.returncode})")

        # A miss that is listed as an open item passes
        root = scratch / "listed" / level
        copy_level(root, level)
        setup_miss(root)
        listed = scratch / "listed_pending"
        listed.write_text(f"{level}:slack:setup/func/SS  the test's own open item\n")
        result = run(level, root.parent, listed)
        if result.returncode == 0:
            passed += 1
            print("test: a listed miss passes")
        else:
            failed += 1
            print("test: a listed miss fails")

        # An open item of four endpoints passes those four alone
        listed = scratch / "endpoints_pending"
        listed.write_text(f"check_layout.{level}.shift.unconstrained  4 endpoints (srx_data[*]) the test's own open item\n")
        data = [f"srx_data[{bit}]" for bit in range(4)]
        cases = [("listed_endpoints", data, False), ("unlisted_extra_endpoint", data + ["u_added/D"], True),
                 ("unlisted_endpoint_in_place", data[:3] + ["u_added/D"], True)]
        for case, names, must_fail in cases:
            root = scratch / case / level
            copy_level(root, level)
            untimed(root, names)
            result = run(level, root.parent, listed)
            lines = [l[len("check: "):] for l in result.stdout.splitlines() if l.startswith("check: shift ")]
            failing = [l for l in lines if "FAILED" in l]
            if must_fail and result.returncode == 1 and len(failing) == len(CORNERS):
                passed += 1
                print(f"test: {case} is caught at every corner: {failing[0]}")
            elif must_fail:
                failed += 1
                print(f"test: {case} is NOT caught at every corner (exit {result.returncode}, {len(failing)} corners)")
            elif result.returncode == 0:
                passed += 1
                print(f"test: {case} passes: {lines[0] if lines else ''}")
            else:
                failed += 1
                print(f"test: {case} fails (exit {result.returncode}): {(failing or [''])[0]}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
