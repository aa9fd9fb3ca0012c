#!/usr/bin/env python3
"""The floorplan check passes a good layout and fails each broken copy of it."""

import copy
import json
import subprocess
import sys
import tempfile
from pathlib import Path


def first(facts, test):
    return next(i for i in facts["instances"] if test(i))


def turn_macro(facts):
    first(facts, lambda i: i[1] == "fakeram_256x128" and i[4] == "MY")[4] = "R0"


def unswap_flop(facts):
    flop = first(facts, lambda i: i[1].startswith("SDFHx1"))
    flop[1] = flop[1].replace("SDFHx1", "DFFHQNx1")


def move_pin(facts):
    port = next(p for p in facts["ports"] if p[0] == "chain_in_data[0]")
    die = facts["die"]
    port[3] = [["M5", [die[0] + 10, die[3] - 0.1, die[0] + 10.024, die[3]]]]


def earlier_stage(facts):
    facts["stage"] = "4_grid"


def drop_taps(facts):
    facts["instances"] = [i for i in facts["instances"] if i[2] != "tap"]


def raise_layers(facts):
    facts["settings"]["MAX_ROUTING_LAYER"] = "M6"


def crowd(start):
    for instance in start["instances"]:
        if instance[2] == "cell":
            box = instance[3]
            box[2] = box[0] + 3 * (box[2] - box[0])


def miss_timing(metrics):
    metrics["wns_ps"] = -120.0


# Each break of the facts, or of the timing figures, and the check that must catch it
BREAKS = [(turn_macro, "facts", "counter macro pins face the logic column"),
          (unswap_flop, "facts", "flops swapped to scan"),
          (move_pin, "facts", "pin sides"),
          (earlier_stage, "facts", "stage"),
          (drop_taps, "facts", "taps within 30 um along both wells"),
          (raise_layers, "facts", "signal layers"),
          (crowd, "start", "utilization"),
          (miss_timing, "metrics", "setup slack at placement")]


def run(level, path, start):
    result = subprocess.run([sys.executable, str(Path(__file__).parent / "check_floorplan.py"), level, str(path), str(start)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    level, source = sys.argv[1], Path(sys.argv[2])
    start = source.with_name("5_scan.facts.json")
    original = {"facts": json.load(open(source)), "start": json.load(open(start)),
                "metrics": json.load(open(source.with_name(source.name.replace(".facts.json", ".metrics.json"))))}
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        code, output = run(level, source, start)
        if code == 0:
            passed += 1
            print("test: unchanged layout passes")
        else:
            failed += 1
            print(f"test: unchanged layout FAILED\n{output}")
        for damage, part, name in BREAKS:
            broken = copy.deepcopy(original)
            damage(broken[part])
            path = Path(folder) / f"{damage.__name__}.facts.json"
            path.write_text(json.dumps(broken["facts"]))
            path.with_name(f"{damage.__name__}.metrics.json").write_text(json.dumps(broken["metrics"]))
            path.with_name(f"{damage.__name__}.start.json").write_text(json.dumps(broken["start"]))
            code, output = run(level, path, path.with_name(f"{damage.__name__}.start.json"))
            caught = [line for line in output.splitlines() if line.startswith(f"check: {name}: FAILED")]
            if code == 1 and caught:
                passed += 1
                print(f"test: {damage.__name__} is caught: {caught[0].removeprefix('check: ')}")
            else:
                failed += 1
                print(f"test: {damage.__name__} is NOT caught by '{name}' (exit {code})")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
