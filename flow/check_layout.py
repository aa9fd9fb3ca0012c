#!/usr/bin/env python3
"""Routed-layout check of a level: what CI holds the flow to."""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

from check_floorplan import Check, inside, overlap, pending_items

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")

# Messages of the timer that tell of a constraint that found nothing
UNMATCHED = re.compile(r"^\[WARNING STA-(0349|0351|0363|0366|0471)\].*$", re.M)


def is_pending(keys, level, check, item):
    for key in keys:
        parts = key.split(":")
        if len(parts) < 2 or not fnmatch.fnmatchcase(level, parts[0]) or parts[1] != check:
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(item, ":".join(parts[2:])):
            return True
    return False


def count_markers(path):
    return sum(1 for line in path.read_text().splitlines() if line.startswith("violation type:"))


def listed_endpoints(text):
    """Count and name patterns that an open item of unconstrained endpoints states,
    as in "320 endpoints (u_lane*/srx_rst_n ...)". A * matches any run of characters,
    and every other character, brackets included, matches itself."""
    found = re.match(r"(\d+) endpoints \(([^()]+)\)", text)
    if not found:
        return None
    patterns = [re.compile(".*".join(map(re.escape, pattern.split("*")))) for pattern in found.group(2).split()]
    return int(found.group(1)), patterns


def gap_endpoints(path):
    """Endpoints that the final report's gap list names."""
    return [found.group(1) for found in re.finditer(r"^  (\S+)$", path.read_text(), re.M)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--build", default="build", help="folder that holds the level's build")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    parser.add_argument("--markers", default="pnr/9_route.drc.rpt", help="router's report, in the level's folder")
    args = parser.parse_args()
    root = Path(args.build) / args.level
    check = Check()
    print(f"check: {args.level} from {root}")

    try:
        layout = json.loads((root / "final" / "layout.json").read_text())
        facts = json.loads((root / "pnr" / "10_final.facts.json").read_text())
        markers = count_markers(root / args.markers)
        timing = {corner: json.loads((root / "final" / f"timing_{corner}.json").read_text()) for corner in CORNERS}
        logs = {corner: (root / "final" / f"report_{corner}.log").read_text() for corner in CORNERS}
    except (OSError, ValueError) as error:
        print(f"check: cannot read the layout of {args.level}: {error}")
        sys.exit(2)
    items = pending_items(Path(args.pending))
    keys = list(items)

    # Wiring and supplies
    check("stage", facts.get("stage") == "10_final", f"({facts.get('stage')})")
    check("router DRC markers", markers == 0, f"({markers})")
    check("unrouted nets", layout["unrouted_nets"] == 0,
          f"({layout['unrouted_nets']}, such as {layout['unrouted_examples']})" if layout["unrouted_nets"] else "(0)")
    check("supply pins on a net", layout["open_supply_pins"] == 0, f"({layout['open_supply_pins']} without one)")

    # Macros and blocks: inside the die, held, and clear of each other
    blocks = [i for i in facts["instances"] if i[2] in ("macro", "block")]
    outside = [b[0] for b in blocks if not inside(b[3], facts["die"])]
    loose = [b[0] for b in blocks if b[5] not in ("FIRM", "FIXED", "LOCKED")]
    crossing = [f"{a[0]} and {b[0]}" for n, a in enumerate(blocks) for b in blocks[n + 1:] if overlap(a[3], b[3]) > 1e-6]
    check("macros legal", not (outside or loose or crossing),
          f"({len(blocks)} macros and blocks; outside {outside[:2]}, not held {loose[:2]}, overlapping {crossing[:2]})")

    # Constraints: every endpoint timed, every name found
    for corner in CORNERS:
        unmatched = sorted(set(m.group(0) for m in UNMATCHED.finditer(logs[corner])))
        check(f"constraints match at {corner}", not unmatched, f"({len(unmatched)}, such as {unmatched[:2]})" if unmatched else "")
        for mode in MODES:
            count = int(timing[corner]["modes"][mode]["unconstrained"])
            name = f"{mode} {corner} endpoints constrained"
            # Endpoints behind a clock pin that takes no clock count under that item
            if count > 0 and (is_pending(keys, args.level, "constrained", f"{mode}/{corner.upper()}")
                              or is_pending(keys, args.level, "constrained", f"clock/{mode}")):
                check(name, True, f"({count} unconstrained, listed as open)")
                continue
            text = items.get(f"check_layout.{args.level}.{mode}.unconstrained")
            if count == 0 or text is None:
                check(name, count == 0, f"({count} unconstrained)")
                continue
            item = listed_endpoints(text)
            if item is None:
                check(name, False, f"({count} unconstrained; the open item states no count and names "
                                   "as N endpoints (PATTERN ...))")
                continue

            # Endpoint names against the open item
            expected, patterns = item
            try:
                names = gap_endpoints(root / "final" / f"timing_{corner}_{mode}.gaps.rpt")
            except OSError as error:
                check(name, False, f"({count} unconstrained, with no list of them: {error})")
                continue
            listed = {n for n in names if any(pattern.fullmatch(n) for pattern in patterns)}
            # The count leaves out clock ports and inputs that drive nothing, so name pins first
            others = sorted((n for n in names if n not in listed), key=lambda n: "/" not in n)
            ok = count == expected and len(listed) == expected
            check(name, ok, f"({count} unconstrained" + (", listed as open" if ok else "")
                  + f": the open item lists {expected} and matches {len(listed)} of the report's names"
                  + (f"; names it does not list, pins first: {', '.join(others[:3])}" if others and not ok else "") + ")")

    # Slack, unless the miss is an open item
    for corner in CORNERS:
        for mode in MODES:
            figures = timing[corner]["modes"][mode]
            for side in ("setup", "hold"):
                wns = figures[f"{side}_wns_ps"]
                item = f"{side}/{mode}/{corner.upper()}"
                listed = wns < 0 and is_pending(keys, args.level, "slack", item)
                check(f"{item} slack", wns >= 0 or listed,
                      f"(WNS {wns:.1f} ps, TNS {figures[f'{side}_tns_ps']:.1f} ps" + (", listed as open)" if listed else ")"))

    print(f"{args.level}: {check.passed} passed, {check.failed} failed")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
