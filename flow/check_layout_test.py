#!/usr/bin/env python3
"""The routed-layout check passes a good level and fails each broken copy of it."""

import json
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

FILES = ["final/layout.json", "pnr/10_final.facts.json", "pnr/9_route.drc.rpt"] + \
    [f"final/timing_{c}.json" for c in ("ss", "tt", "ff")] + [f"final/report_{c}.log" for c in ("ss", "tt", "ff")]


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
            for file in FILES:
                (root / file).parent.mkdir(parents=True, exist_ok=True)
                shutil.copy(Path("build") / level / file, root / file)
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
        for file in FILES:
            (root / file).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(Path("build") / level / file, root / file)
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
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
