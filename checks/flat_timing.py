#!/usr/bin/env python3
"""Flat timing at SS and FF"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import flat
from verdict import Check

FIGURES = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")


def read_summary(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        name, value = line.split("\t")
        values[name] = float(value)
    missing = set(FIGURES) - set(values)
    if missing:
        raise ValueError(f"{path} lacks {sorted(missing)}")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--reuse", help="judge the summaries in REUSE/CORNER_MODE without running the timer")
    args = parser.parse_args()

    check = Check(args.name)
    try:
        folders = flat.folders(check, args.reuse)
        summaries = {key: read_summary(folder / "summary.tsv") for key, folder in folders.items()}
    except (OSError, ValueError, RuntimeError) as error:
        check.stop("inputs", f"{type(error).__name__}: {error}")

    for (corner, mode), values in sorted(summaries.items()):
        for side in ("setup", "hold"):
            wns, tns = values[f"{side}_wns"], values[f"{side}_tns"]
            check(f"{corner}.{mode}.{side}", wns >= 0,
                  f"(WNS {wns:.1f} ps, TNS {tns:.1f} ps, paths in {folders[(corner, mode)] / (side + '.rpt')})")
    check.finish()


if __name__ == "__main__":
    main()
