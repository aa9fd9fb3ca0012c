#!/usr/bin/env python3
"""The lane's timing views against the flat timing, port by port"""

import argparse
import hashlib
import os
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import flat
import layout
from verdict import Check

# A view's arc interpolates linearly between the points of its tables. In the
# SS and FF views of route-r23 no point at slews up to 160 ps, twice the top's
# 80 ps limit on clock pins, lies more than 2.9 ps off the straight line
# through its two neighbours, which bounds the error of interpolating within
# either half of that span. A path through a port crosses one arc of the
# view, so the view may read this much above the flat timing before it counts
# as optimistic.
TOLERANCE_PS = 3.0

CORNERS = ("SS", "FF")
MODE = "func"
SCRIPT = "checks/lane_view.tcl"
INPUTS = [SCRIPT, "checks/boundary.tcl", "checks/lane_view.py", "flow/kit.tcl"]
OUT = layout.BUILD / "flat/lane_view"
SIDES = ("setup", "hold")


def view_sessions(check, corners, out, top, lane, views, constraints):
    """Time the top with the lane's view at each corner, side by side; return the folders by corner.
    A session whose inputs are unchanged is reused."""
    template = os.environ.get("CHECK_VIEW_STA")
    root = flat.session_root(out, constraints)
    folders = {}
    running = []
    for corner in corners:
        netlist, spef, kind = layout.sources(top, corner)
        view = Path(views.get(corner) or layout.BUILD / lane / "views" / f"{lane}_{corner.lower()}.lib")
        if not view.exists():
            raise FileNotFoundError(f"no timing view {view}")
        check.progress(f"{corner}: top {kind}, lanes as {view}")
        folder = Path(out) / corner
        folders[corner] = folder
        inputs = [netlist, spef, view, *INPUTS, *sorted(Path(constraints).glob("*.sdc"))]
        key = hashlib.sha256((flat.stamp(inputs) + str(view.resolve())).encode()).hexdigest()
        if (folder / "stamp").exists() and (folder / "stamp").read_text() == key:
            check.progress(f"{corner}: inputs unchanged, the timing with the view reused")
            continue
        if not template:
            raise RuntimeError("CHECK_VIEW_STA is not set (tools/checks.mk gives the timer command)")
        folder.mkdir(parents=True, exist_ok=True)
        for name in ("stamp", "boundary.tsv", "boundary_groups.tsv", "summary.tsv"):
            (folder / name).unlink(missing_ok=True)
        environment = dict(os.environ, CHECK_CORNER=corner, CHECK_TOP=top, CHECK_LANE=lane,
                           CHECK_OUT=str(folder.resolve()), CHECK_NETLIST=str(netlist.resolve()),
                           CHECK_SPEF=str(spef.resolve()), CHECK_VIEW=str(view.resolve()))
        check.progress(f"{corner}: timing with the view, log in {folder / 'session.log'}")
        command = shlex.split(template.format(script=Path(SCRIPT).resolve()))
        with open(folder / "session.log", "w") as log:
            process = subprocess.Popen(command, env=environment, cwd=root, stdout=log, stderr=subprocess.STDOUT)
        running.append((process, folder, key, corner, f"{corner} timing with the view"))
    flat.finish(check, running)
    return folders


def number(text):
    return None if text == "-" else float(text)


def ports(folder):
    """Rows of OUT/boundary.tsv by pin, without the clocks."""
    path = folder / "boundary.tsv"
    rows = {row["pin"]: row for row in flat.read_table(path) if row["group"] != "clock"}
    unknown = [pin for pin, row in rows.items() if row["group"] == "-"]
    if unknown:
        raise ValueError(f"{path}: {len(unknown)} ports in no group of checks/boundary.tcl, such as "
                         f"{', '.join(unknown[:3])}")
    if not rows:
        raise ValueError(f"{path} lists no port")
    return rows


def groups(folder):
    """Worst slack through each group by (group, side), as (slack, startpoint, endpoint)."""
    return {(row["group"], row["side"]): (number(row["slack"]), row["startpoint"], row["endpoint"])
            for row in flat.read_table(folder / "boundary_groups.tsv")}


def compare(view, flat_rows):
    """Per-port comparison: rows (pin, group, side, view, flat, difference), difference None where
    neither side times the port, infinite where only the flat timing does."""
    if set(view) != set(flat_rows):
        only = sorted(set(view) ^ set(flat_rows))
        raise ValueError(f"the sessions list different lane ports, such as {', '.join(only[:3])}")
    rows = []
    for pin, row in view.items():
        if row["group"] != flat_rows[pin]["group"]:
            raise ValueError(f"{pin} is in group {row['group']} with the view and {flat_rows[pin]['group']} flat")
        for side in SIDES:
            seen, real = number(row[f"{side}_slack"]), number(flat_rows[pin][f"{side}_slack"])
            if real is None:
                difference = None
            elif seen is None:
                difference = float("inf")
            else:
                difference = seen - real
            rows.append((pin, row["group"], side, seen, real, difference))
    return rows


def slack_text(value, width=7):
    return f"{'-':>{width}}" if value is None else f"{value:{width}.1f}"


def judge(check, corner, view_folder, flat_folder, out):
    """Print the table of one corner, write every port's figures, and judge each group."""
    view, real = ports(view_folder), ports(flat_folder)
    view_groups, flat_groups = groups(view_folder), groups(flat_folder)
    rows = compare(view, real)
    # Groups in the order of checks/boundary.tcl
    present = {row[1] for row in rows}
    names = [group for group in dict.fromkeys(group for group, _ in view_groups) if group in present]
    names += sorted(present - set(names))

    lines = ["pin\tgroup\tside\tview_slack\tflat_slack\tview_minus_flat"]
    lines += ["\t".join([pin, group, side, *("-" if value is None else f"{value:.3f}" for value in values)])
              for pin, group, side, *values in rows]
    (Path(out) / f"ports_{corner}.tsv").write_text("\n".join(lines) + "\n")

    check.progress(f"{corner} {MODE}: slack through the lane ports in ps; view and flat worst by path, "
                   f"view - flat by port without the reconvergence credit; tolerance {TOLERANCE_PS:.1f} ps")
    check.progress(f"  {'group':7} {'ports':>5} {'side':5} {'view':>7} {'flat':>7} {'v - f':>7}  "
                   f"{'over':>4}  port of the largest difference")
    table = ["corner\tgroup\tside\tports\tview_worst\tflat_worst\tlargest_difference\tport\tover_tolerance"]
    for group in names:
        members = [row for row in rows if row[1] == group]
        count = len(members) // len(SIDES)
        problems = []
        for side in SIDES:
            timed = [row for row in members if row[2] == side and row[5] is not None]
            over = [row for row in timed if row[5] > TOLERANCE_PS]
            largest = max(timed, key=lambda row: row[5]) if timed else None
            seen, real = view_groups.get((group, side), (None,))[0], flat_groups.get((group, side), (None,))[0]
            difference = None if largest is None else largest[5]
            check.progress(f"  {group:7} {count:5d} {side:5} {slack_text(seen)} {slack_text(real)} "
                           f"{'-' if difference is None else f'{difference:+7.1f}':>7}  {len(over):4d}  "
                           f"{'-' if largest is None else largest[0]}")
            table.append("\t".join(map(str, [corner, group, side, count, "-" if seen is None else f"{seen:.3f}",
                                             "-" if real is None else f"{real:.3f}",
                                             "-" if difference is None else f"{difference:.3f}",
                                             "-" if largest is None else largest[0], len(over)])))
            if over:
                worst = max(over, key=lambda row: row[5])
                untimed = sum(1 for row in over if row[3] is None)
                problems.append(f"{side}: {len(over)} of {len(timed)} ports read more than {TOLERANCE_PS:.1f} ps "
                                f"above the flat timing, most {worst[0]} "
                                + ("(not timed with the view)" if worst[3] is None else
                                   f"({worst[3]:.1f} against {worst[4]:.1f} ps)")
                                + (f", {untimed} not timed with the view" if untimed and worst[3] is not None else ""))
            if real is not None and (seen is None or seen - real > TOLERANCE_PS):
                problems.append(f"{side}: the worst path through the group reads "
                                f"{'nothing' if seen is None else f'{seen:.1f} ps'} with the view against "
                                f"{real:.1f} ps flat, from {flat_groups[(group, side)][1]} to "
                                f"{flat_groups[(group, side)][2]}")
        check(f"{corner}.{group}", not problems, f"({'; '.join(problems)})" if problems else
              f"(no port more than {TOLERANCE_PS:.1f} ps above the flat timing)")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--out", default=OUT, help="folder of the sessions with the view and of the tables")
    parser.add_argument("--flat", default=flat.OUT, help="folder of the flat timing sessions")
    parser.add_argument("--reuse-flat", action="store_true",
                        help="read the flat sessions in FLAT as they stand, without running them")
    parser.add_argument("--view", action="append", default=[], metavar="CORNER=LIB",
                        help="time the top with this view of the lane at CORNER instead of the flow's")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--top", default=flat.TOP)
    parser.add_argument("--lane", default=flat.LANE)
    parser.add_argument("--constraints", default="constraints", help="folder of both levels' SDC")
    args = parser.parse_args()
    views = dict(pair.split("=", 1) for pair in args.view)

    check = Check(args.name)
    try:
        if args.reuse_flat:
            flat_folders = {corner: Path(args.flat) / f"{corner}_{MODE}" for corner in args.corners}
            check.progress(f"the flat sessions in {args.flat} are read as they stand")
        else:
            found = flat.sessions(check, out=args.flat, top=args.top, lane=args.lane, constraints=args.constraints,
                                  only=[(corner, MODE) for corner in args.corners])
            flat_folders = {corner: found[(corner, MODE)] for corner in args.corners}
        view_folders = view_sessions(check, args.corners, args.out, args.top, args.lane, views, args.constraints)
        table = []
        for corner in args.corners:
            table += judge(check, corner, view_folders[corner], flat_folders[corner], args.out)[int(bool(table)):]
        (Path(args.out) / "lane_view.tsv").write_text("\n".join(table) + "\n")
        check.progress(f"the table in {Path(args.out) / 'lane_view.tsv'}, every port in "
                       f"{Path(args.out) / 'ports_CORNER.tsv'}")
    except (OSError, ValueError, RuntimeError, KeyError) as error:
        check.stop("inputs", f"{type(error).__name__}: {error}")
    check.finish()


if __name__ == "__main__":
    main()
