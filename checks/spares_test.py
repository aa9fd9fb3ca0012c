#!/usr/bin/env python3
"""Test of the spare cell check"""

import argparse
import re
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import spares
from verdict import Check, covering_rows, pending_rows


class Record(Check):
    """A check that keeps the verdict of every item and prints nothing."""

    def __init__(self, name):
        super().__init__(name)
        self.items = {}
        self.lines = []

    def __call__(self, item, ok, detail=""):
        self.items[item] = ok
        self.lines.append(f"{self.name}: {item}: {'ok' if ok else 'FAILED'} {detail}".rstrip())
        return ok

    def progress(self, text):
        pass


def without_region(text, region):
    """A DEF without a region's spares: their components, their tie nets and their pins on other nets."""
    spare = rf"spare_{re.escape(region)}_[gf]\d+_\w+"
    components = re.compile(rf"^[ \t]*-\s+{spare}\s[^;]*;[ \t]*\n?", re.M)
    tie_nets = re.compile(rf"^[ \t]*-\s+spare_{re.escape(region)}_[gf]\d+_low\s[^;]*;[ \t]*\n?", re.M)
    pins = re.compile(rf"\(\s*{spare}\s+\S+\s*\)\s*")

    # Cut the components, then the nets, and count what is left of each
    head, rest = text.split("\nCOMPONENTS ", 1)
    body, rest = rest.split("\nEND COMPONENTS", 1)
    body, removed = components.subn("", body)
    if not removed:
        raise SystemExit(f"spares_test: no spare of {region} to remove")
    body = re.sub(r"^\d+", lambda count: str(int(count.group()) - removed), body)
    text = head + "\nCOMPONENTS " + body + "\nEND COMPONENTS" + rest
    head, rest = text.split("\nNETS ", 1)
    body, rest = rest.split("\nEND NETS", 1)
    body, nets = tie_nets.subn("", body)
    body = pins.sub("", body)
    body = re.sub(r"^\d+", lambda count: str(int(count.group()) - nets), body)
    return head + "\nNETS " + body + "\nEND NETS" + rest, removed, nets


def run(name, level, path, folder):
    """Items of the check on one layout, and its flop distances by group and type."""
    record = Record(name)
    flops = {}
    try:
        for row in spares.judge(record, level, path, folder):
            figures = dict(zip(spares.COLUMNS, row))
            if figures["type"] in spares.spare_table.FLOP_TYPES:
                flops[figures["group"], figures["type"], figures["from"]] = (figures["largest_um"], figures["over_limit"])
    except (OSError, ValueError, KeyError) as error:
        record(f"inputs.{level}", False, f"({type(error).__name__}: {error})")
    return record, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", action="append", default=[], help="LEVEL=FILE in place of the final DEF")
    parser.add_argument("--region", action="append", default=[], help="LEVEL=REGION to remove, by default the "
                        "region with the fewest spares among those that pass")
    args = parser.parse_args()
    given = dict(pair.split("=", 1) for pair in args.defs)
    chosen = dict(pair.split("=", 1) for pair in args.region)

    check = Check("spares_test")
    pending = pending_rows("spares")
    with tempfile.TemporaryDirectory(prefix="spares_test.") as folder:
        folder = Path(folder)
        for level in spares.LEVELS:
            try:
                path = Path(given[level]) if level in given else spares.final_def(level)
            except (OSError, ValueError) as error:
                check(f"{level}.inputs", False, f"({type(error).__name__}: {error})")
                continue

            # The unmodified layout passes, or fails only where the list of
            # open items names the miss, as the check itself then reports it
            check.progress(f"{level}: the check on {path}")
            whole, flops = run("spares", level, path, folder / "whole")
            failed = [item for item, ok in whole.items.items() if not ok]
            listed = [item for item in failed if covering_rows("spares", item, pending)]
            if not check(f"{level}.unmodified", bool(whole.items) and len(listed) == len(failed),
                         f"({len(whole.items)} items, failed: {', '.join(failed) or 'none'}"
                         f"{'; open: ' + ', '.join(listed) if listed else ''})"):
                print("\n".join(whole.lines))
            if f"inputs.{level}" in whole.items:
                continue

            # Remove the spares of one region, by default the smallest one that passes
            text = Path(path).read_text()
            counts = {region: len(re.findall(rf"^\s*-\s+spare_{re.escape(region)}_[gf]\d+_\w+\s", text, re.M))
                      for region in spares.spare_table.spare_settings(level)["regions"]}
            passing = [region for region in counts if whole.items.get(f"count.{level}.{region}")
                       and whole.items.get(f"distance.{level}.{region}")]
            region = chosen.get(level) or min(passing or counts, key=lambda region: counts[region])
            cut, removed, nets = without_region(text, region)
            broken = folder / f"{level}_without_{region}.def"
            broken.write_text(cut)
            del text, cut
            check.progress(f"{level}: removed {removed} spares of {region} and {nets} of their tie nets")

            # Its count and distance fail. Other regions keep their counts and flop
            # distances, while the gate distances of cells near the region may grow,
            # since a spare gate serves every region.
            after, flops_after = run("spares", level, broken, folder / "broken")
            expected = {f"count.{level}.{region}", f"distance.{level}.{region}"}
            failing = {item for item, ok in after.items.items() if not ok}
            changed = {item for item, ok in after.items.items() if item not in expected and ok != whole.items.get(item)}
            allowed = {item for item in changed if item.startswith(f"distance.{level}.")}
            moved = sorted(f"{group} {kind} from {source}" for (group, kind, source), figures in flops.items()
                           if group != region and flops_after.get((group, kind, source)) != figures)
            for line in after.lines:
                if any(f": {item}:" in line for item in expected | changed):
                    print(line)
            check(f"{level}.without_{region}", expected <= failing and changed == allowed and not moved,
                  f"(failed: {', '.join(sorted(failing)) or 'none'}; gate distances changed in: "
                  f"{', '.join(sorted(allowed)) or 'none'}; other changes: "
                  f"{', '.join(sorted(changed - allowed) + moved) or 'none'})")
    check.finish()


if __name__ == "__main__":
    main()
