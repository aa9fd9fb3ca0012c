#!/usr/bin/env python3
"""Exceptions of the ECO's frozen check"""

# The [frozen] exceptions of the ECO's sign-off configuration come from the
# ECO stage's list of changes: every start cell that the change removed, and
# the new registers that joined the clock tree.

import argparse
import sys
from pathlib import Path

REASON = ("The stall counter ECO removes the start cells of the read select and decode that the new netlist "
          "no longer uses. Three more became new gates in other places under the update and take new names. "
          "Its 35 new registers (u_stall.* and u_regs.stall_clear) join leaf nets of the ungated core and "
          "CFG_CLK trees, which add no clock buffer.")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("changes", help="eco.changes.rpt of the ECO stage")
    parser.add_argument("out", help="TOML written")
    parser.add_argument("--new", nargs="+", required=True, help="patterns of the new registers")
    args = parser.parse_args()

    removed, moved = [], []
    for line in Path(args.changes).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "removed":
            removed.append(fields[1])
        elif fields and fields[0] == "moved":
            moved.append(fields[1])
    if not removed and not moved:
        sys.exit(f"eco_frozen: no removed or moved cell in {args.changes}")
    names = sorted(set(removed) | set(moved)) + args.new
    with open(args.out, "w") as out:
        out.write("# Exceptions of the ECO's frozen check, written by flow/eco_frozen.py from the ECO stage's changes\n\n")
        out.write("[frozen]\n")
        out.write("except = [\n")
        for name in names:
            out.write(f'    "{name}",\n')
        out.write("]\n")
        out.write(f'reason = "{REASON}"\n')
    print(f"eco_frozen: {len(removed)} removed and {len(moved)} moved start cells, "
          f"{len(args.new)} patterns of new registers, written to {args.out}")


if __name__ == "__main__":
    main()
