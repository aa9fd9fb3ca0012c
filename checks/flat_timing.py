#!/usr/bin/env python3
"""Flat timing at SS and FF"""

import argparse
import re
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


def worst_path(report):
    """(slack, startpoint, endpoint) of the worst path in a report_checks file, or None."""
    worst = None
    start = end = None
    for line in Path(report).read_text().splitlines():
        if line.startswith("Startpoint: "):
            start = line.split()[1]
        elif line.startswith("Endpoint: "):
            end = line.split()[1]
        else:
            slack = re.match(r"\s*(-?\d+(?:\.\d*)?)\s+slack \(", line)
            if slack and start and end:
                if worst is None or float(slack.group(1)) < worst[0]:
                    worst = (float(slack.group(1)), start, end)
                start = end = None
    return worst


def lane_exceptions(check, folders):
    """Print the lane exceptions each mode's sessions applied; both corners must agree."""
    for mode in flat.MODES:
        texts = {corner: (folders[(corner, mode)] / "lane_exceptions.sdc").read_text() for corner in flat.CORNERS}
        lines = [line for line in texts[flat.CORNERS[0]].splitlines() if line and not line.startswith("#")]
        for line in texts[flat.CORNERS[0]].splitlines():
            check.progress(f"{mode}: {line}")
        same = len(set(texts.values())) == 1
        check(f"{mode}.lane_exceptions", bool(lines) and same,
              f"({len(lines)} applied{'' if same else ', not the same at every corner'})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--reuse", help="judge the summaries in REUSE/CORNER_MODE without running the timer")
    parser.add_argument("--out", default=flat.OUT, help="folder of the timer sessions")
    parser.add_argument("--top", default=flat.TOP)
    parser.add_argument("--lane", default=flat.LANE)
    parser.add_argument("--constraints", default="constraints", help="folder of both levels' SDC")
    parser.add_argument("--netlists", nargs=2, metavar=("LANE", "TOP"),
                        help="time these netlists without parasitics instead of the latest layouts")
    args = parser.parse_args()

    check = Check(args.name)
    try:
        folders = flat.folders(check, args.reuse, out=args.out, top=args.top, lane=args.lane,
                               constraints=args.constraints, netlists=args.netlists)
        summaries = {key: read_summary(folder / "summary.tsv") for key, folder in folders.items()}
        if args.reuse:
            check.progress(f"the summaries in {args.reuse} are judged as they are, without their lane exceptions")
        else:
            lane_exceptions(check, folders)
    except (OSError, ValueError, RuntimeError) as error:
        check.stop("inputs", f"{type(error).__name__}: {error}")

    for (corner, mode), values in sorted(summaries.items()):
        for side in ("setup", "hold"):
            wns, tns = values[f"{side}_wns"], values[f"{side}_tns"]
            report = folders[(corner, mode)] / f"{side}.rpt"
            worst = worst_path(report) if wns < 0 and report.exists() else None
            path = f", worst from {worst[1]} to {worst[2]}" if worst else ""
            check(f"{corner}.{mode}.{side}", wns >= 0, f"(WNS {wns:.1f} ps, TNS {tns:.1f} ps{path}, paths in {report})")
    check.finish()


if __name__ == "__main__":
    main()
