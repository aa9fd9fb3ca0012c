#!/usr/bin/env python3
"""Cell count of a synthesized level against the plan."""

import re
import sys
from collections import Counter

PLANNED = {"swi_lane": 27000, "rorqual_swi": 36000}
CELL = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)


def main():
    level, netlist = sys.argv[1], sys.argv[2]
    text = open(netlist).read()
    masters = Counter(master for master, _ in CELL.findall(text) if master != "module")

    # Split kit cells from macros and hardened blocks
    cells = {m: n for m, n in masters.items() if "_ASAP7_75t_" in m}
    blocks = {m: n for m, n in masters.items() if m not in cells}
    total = sum(cells.values())
    if total == 0:
        sys.exit(f"{level}: no kit cells found in {netlist}")
    registers = sum(n for m, n in cells.items() if m.startswith(("DFF", "SDF", "DHL", "DLL")))
    by_vt = Counter()
    for master, count in cells.items():
        by_vt[master.rsplit("_", 1)[1]] += count

    print(f"{level}: {total} cells, {registers} registers, plan {PLANNED[level]} "
          f"({100.0 * total / PLANNED[level]:.0f}% of plan)")
    print("  Vt mix: " + ", ".join(f"{vt}VT {100.0 * by_vt[vt] / total:.1f}%" for vt in ("R", "L", "SL")))
    for master, count in sorted(blocks.items()):
        print(f"  {master}: {count}")


if __name__ == "__main__":
    main()
