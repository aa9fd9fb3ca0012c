#!/usr/bin/env python3
"""Flat timing at SS, TT and FF"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import flat
from verdict import Check

FIGURES = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")
COVERAGE = ("unconstrained_endpoints", "clock_pins", "clock_pins_without_arrival")
HOPS = ("within the top", "top to lane", "lane to top", "within a lane, gated")
KINDS = ("within the top", "top to lane", "lane to top", "within a lane", "lane to lane")
# Corner whose worst path of each kind is printed, by side
KIND_CORNERS = {"setup": "SS", "hold": "FF"}
BIT = re.compile(r"\[\d+\]$")


def read_summary(path, coverage=True):
    values = {}
    for line in Path(path).read_text().splitlines():
        name, value = line.split("\t")
        values[name] = float(value)
    missing = set(FIGURES + (COVERAGE if coverage else ())) - set(values)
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


def examples(rows, count=3):
    names = [row[0] for row in rows[:count]]
    return f", such as {', '.join(names)}" if names else ""


def coverage(check, corner, mode, folder, values):
    """Judge the unconstrained endpoints and the clock pins without an arrival of one session."""
    gates = flat.read_table(folder / "gates_open.tsv")
    if gates:
        check.progress(f"{corner} {mode}: {len(gates)} clock gates held open by the case analysis, "
                       f"timed on their unconditional arcs ({folder / 'gates_open.tsv'})")

    rows = [(row["endpoint"], row["set_aside"]) for row in flat.read_table(folder / "unconstrained.tsv")]
    counted = [row for row in rows if row[1] == "-"]
    aside = [f"{name} {reason}" for name, reason in rows if reason != "-"]
    if len(counted) != values["unconstrained_endpoints"]:
        raise ValueError(f"{folder / 'unconstrained.tsv'} lists {len(counted)} endpoints, the summary "
                         f"{values['unconstrained_endpoints']:.0f}")
    check(f"{corner}.{mode}.unconstrained", not counted,
          f"({len(counted)} unconstrained endpoints{examples(counted)}"
          + (f"; set aside: {', '.join(aside)}" if aside else "") + ")")

    missing = [(row["pin"],) for row in flat.read_table(folder / "no_arrival.tsv")]
    if len(missing) != values["clock_pins_without_arrival"]:
        raise ValueError(f"{folder / 'no_arrival.tsv'} lists {len(missing)} pins, the summary "
                         f"{values['clock_pins_without_arrival']:.0f}")
    check(f"{corner}.{mode}.clock_arrivals", not missing,
          f"({len(missing)} of {values['clock_pins']:.0f} register and SRAM clock pins without an arrival"
          f"{examples(missing)})")


def lane_pins(check, corner, mode, folder):
    """Print which lane pins carry timed paths, with bus bits and lanes taken together."""
    groups = {}
    for row in flat.read_table(folder / "lane_pins.tsv"):
        if row["arrival"] == "0":
            state = "without an arrival"
        elif row["setup_slack"] == "-" and row["hold_slack"] == "-":
            state = "untimed"
        elif row["hold_slack"] == "-":
            state = "timed at setup only"
        elif row["setup_slack"] == "-":
            state = "timed at hold only"
        else:
            state = "timed at setup and hold"
        port = BIT.sub("", row["pin"].split("/", 1)[-1])
        groups.setdefault(state, {}).setdefault(port, 0)
        groups[state][port] += 1
    for state, ports in sorted(groups.items(), key=lambda item: -sum(item[1].values())):
        listed = ", ".join(f"{port} ({count})" for port, count in sorted(ports.items()))
        if len(ports) > 12:
            listed = f"{len(ports)} ports"
        check.progress(f"{corner} {mode}: lane pins {state}: {sum(ports.values())}, {listed}")


def scan_hops(check, folders, out):
    """Print the worst hold of each kind of scan hop at FF and write every corner to OUT/scan_hops.tsv."""
    lines = ["corner\thop\tpaths\thold_slack\tstartpoint\tendpoint"]
    for corner in [corner for corner in flat.CORNERS if (corner, "shift") in folders]:
        rows = flat.read_table(folders[(corner, "shift")] / "scan_hops.tsv")
        if [row["hop"] for row in rows] != list(HOPS):
            raise ValueError(f"{folders[(corner, 'shift')] / 'scan_hops.tsv'} does not list {', '.join(HOPS)}")
        lines += [f"{corner}\t" + "\t".join(row.values()) for row in rows]
        if corner != "FF":
            continue
        check.progress("FF shift hold of each kind of scan hop, in ps:")
        check.progress(f"  {'hop':22} {'paths':>6} {'slack':>7}  startpoint -> endpoint")
        for row in rows:
            slack = f"{float(row['hold_slack']):7.1f}" if row["hold_slack"] != "-" else f"{'-':>7}"
            check.progress(f"  {row['hop']:22} {row['paths']:>6} {slack}  {row['startpoint']} -> {row['endpoint']}")
    Path(out).mkdir(parents=True, exist_ok=True)
    (Path(out) / "scan_hops.tsv").write_text("\n".join(lines) + "\n")
    check.progress(f"scan hops of both corners in {Path(out) / 'scan_hops.tsv'}")


def path_kinds(check, folders, summaries, out):
    """Require the worst path of the kinds to be each session's worst, print the worst setup at SS and
    hold at FF of each kind of path in each mode, and write every session's to OUT/path_kinds.tsv."""
    lines = ["corner\tmode\tkind\tside\tendpoints\tslack\tstartpoint\tendpoint"]
    tables = {}
    for (corner, mode), folder in sorted(folders.items()):
        rows = flat.read_table(folder / "path_kinds.tsv")
        if [(row["kind"], row["side"]) for row in rows] != [(kind, side) for side in ("setup", "hold") for kind in KINDS]:
            raise ValueError(f"{folder / 'path_kinds.tsv'} does not list setup and hold of {', '.join(KINDS)}")
        lines += [f"{corner}\t{mode}\t" + "\t".join(row.values()) for row in rows]
        tables[(corner, mode)] = rows
        # Every path is of one kind, so the worst of the kinds is the session's worst
        gaps = []
        for side in ("setup", "hold"):
            slacks = [float(row["slack"]) for row in rows if row["side"] == side and row["slack"] != "-"]
            wns = summaries[(corner, mode)][f"{side}_wns"]
            worst = min(slacks) if slacks else float("inf")
            if abs(worst - wns) > 0.05 and not (worst == float("inf") and wns > 1e20):
                gaps.append(f"{side} {worst:.1f} ps against the session's {wns:.1f} ps")
        check(f"{corner}.{mode}.path_kinds", not gaps,
              f"({'; '.join(gaps)})" if gaps else "(the worst path of the kinds is the session's worst, setup and hold)")
    for mode in flat.MODES:
        shown = [(side, corner) for side, corner in KIND_CORNERS.items() if (corner, mode) in tables]
        if not shown:
            continue
        check.progress(f"{mode}: worst slack of each kind of path, in ps:")
        check.progress(f"  {'side':8} {'kind':15} {'endpoints':>9} {'slack':>7}  startpoint -> endpoint")
        for side, corner in shown:
            for row in tables[(corner, mode)]:
                if row["side"] != side:
                    continue
                slack = f"{float(row['slack']):7.1f}" if row["slack"] != "-" else f"{'-':>7}"
                check.progress(f"  {side + ' ' + corner:8} {row['kind']:15} {row['endpoints']:>9} {slack}  "
                               f"{row['startpoint']} -> {row['endpoint']}")
    Path(out).mkdir(parents=True, exist_ok=True)
    (Path(out) / "path_kinds.tsv").write_text("\n".join(lines) + "\n")
    check.progress(f"path kinds of every session in {Path(out) / 'path_kinds.tsv'}")


def lane_exceptions(check, folders):
    """Print the lane exceptions each mode's sessions applied; every corner must agree."""
    corners = sorted({corner for corner, _ in folders}, key=flat.CORNERS.index)
    for mode in flat.MODES:
        texts = {corner: (folders[(corner, mode)] / "lane_exceptions.sdc").read_text() for corner in corners}
        lines = [line for line in texts[corners[0]].splitlines() if line and not line.startswith("#")]
        for line in texts[corners[0]].splitlines():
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
    parser.add_argument("--corners", nargs="+", choices=flat.CORNERS, default=list(flat.CORNERS),
                        help="judge these corners alone, in both modes (each session takes about 4 GB)")
    args = parser.parse_args()
    only = [(corner, mode) for corner in args.corners for mode in flat.MODES]

    check = Check(args.name)
    try:
        folders = flat.folders(check, args.reuse, out=args.out, top=args.top, lane=args.lane,
                               constraints=args.constraints, netlists=args.netlists, only=only)
        folders = {key: folder for key, folder in folders.items() if key in only}
        # Sessions reused from elsewhere may predate the coverage figures or the path kinds, and are
        # then judged without them
        covered = not args.reuse or any((folder / "unconstrained.tsv").exists() for folder in folders.values())
        kinds = not args.reuse or any((folder / "path_kinds.tsv").exists() for folder in folders.values())
        summaries = {key: read_summary(folder / "summary.tsv", covered) for key, folder in folders.items()}
        if args.reuse:
            check.progress(f"the summaries in {args.reuse} are judged as they are, without their lane exceptions"
                           + ("" if covered else ", endpoints, clock arrivals and scan hops"))
        else:
            lane_exceptions(check, folders)
        if covered:
            for (corner, mode), folder in sorted(folders.items()):
                coverage(check, corner, mode, folder, summaries[(corner, mode)])
                lane_pins(check, corner, mode, folder)
            scan_hops(check, folders, args.reuse or args.out)
        if kinds:
            path_kinds(check, folders, summaries, args.reuse or args.out)
        elif args.reuse:
            check.progress(f"the sessions in {args.reuse} were written without path kinds, which are not judged")
    except (OSError, ValueError, RuntimeError, KeyError) as error:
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
