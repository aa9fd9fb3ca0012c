#!/usr/bin/env python3
"""Reset from an unknown start"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import layout
import simulate
from verdict import Check

BENCH = "checks/reset_x_tb.sv"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("view", choices=["rtl", "netlist"])
    parser.add_argument("netlists", nargs="*", help="the top's and the lane's netlists, or @LEVEL for the latest layout's")
    parser.add_argument("--swap", action="append", default=[], help="FILE=OTHER: simulate OTHER in place of FILE")
    parser.add_argument("--design", default="rorqual_swi", help="RTL file list of designs/DESIGN.json")
    parser.add_argument("--out", default=str(layout.BUILD / "checks/reset_x"))
    args = parser.parse_args()

    check = Check(args.name)
    out = Path(args.out) / args.name
    try:
        cells = simulate.kit_cell_models(out / "cells")
        if args.view == "rtl":
            design = simulate.rtl_files(args.design)
        elif len(args.netlists) == 2:
            design = simulate.netlists(args.netlists)
        else:
            check.stop("inputs", "give the top's and the lane's netlists")
        swaps = dict(pair.split("=", 1) for pair in args.swap)
        unused = set(swaps) - set(design)
        if unused:
            check.stop("inputs", f"nothing to swap for {sorted(unused)}")
        design = [swaps.get(f, f) for f in design]
        file_list = simulate.write_list(out / "files.f", design + simulate.MEMORY_MODELS + cells + [BENCH])
        code, log = simulate.run(check, file_list, "reset_x_tb", out / "sim.log", "reset_x:")
    except (OSError, RuntimeError) as error:
        check.stop("inputs", str(error))

    finished = "RESET_X PASS" in log or "RESET_X FAIL" in log
    check("bench ran to its end", finished and "core cycles run" in log,
          f"(simulator exit {code}, log {out / 'sim.log'})")
    if finished:
        check("control outputs known after reset", "RESET_X PASS" in log and code == 0)
    check.finish()


if __name__ == "__main__":
    main()
