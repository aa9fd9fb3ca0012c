#!/usr/bin/env python3
"""Hand-off views: readback, timing views and manifest"""

import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
SIDES = ("setup", "hold")

# The readback must give the flow's final slack of every group to within
# this, at every corner, from the constraints written at that corner
TOLERANCE_PS = 1.0

# Groups that hold exceptions and not one clock's paths; the timers sort
# recovery paths under a max_delay into either
EXCEPTION_GROUPS = {"path delay", "asynchronous"}
SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((?:MET|VIOLATED)\)")


class Failure(Exception):
    pass


# Slack of each group in a timing report
def group_slacks(path, scale=1.0):
    if not path.exists():
        raise Failure(f"no report {path}")
    slacks = {}
    group = None
    for line in path.read_text().splitlines():
        found = re.match(r"^Path Group: (.+)$", line)
        if found:
            group = "path delay" if found.group(1) in EXCEPTION_GROUPS else found.group(1)
            continue
        found = SLACK.match(line)
        if found:
            if group is None:
                raise Failure(f"{path}: slack outside a path group: {line.strip()}")
            value = float(found.group(1)) * scale
            slacks[group] = min(value, slacks.get(group, value))
            group = None
    if not slacks and "No paths found" not in path.read_text():
        raise Failure(f"{path}: no path group found")
    return slacks


def unconstrained(path):
    if not path.exists():
        raise Failure(f"no report {path}")
    return {line.strip() for line in path.read_text().splitlines() if re.match(r"^  \S+$", line)}


def standalone(sdc):
    """Commands that would reach outside the file"""
    text = Path(sdc).read_text()
    found = [line for line in text.splitlines() if re.match(r"^\s*(source|read_sdc)\b", line)]
    found += [word for word in ("/opt/signoff", "constraints/", "at_mean_arrival") if word in text]
    return found


def cell(value):
    return "--" if value is None else f"{value:.1f}"


def table(header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("-" * width for width in widths)
    lines = ["  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def readback(args):
    level = args.level
    build = Path(args.build)
    handoff = Path(args.handoff)
    sessions = Path(args.readback) if args.readback else handoff / "checks/readback"
    wanted = args.sessions.split(",") if args.sessions else [f"{mode}_{corner}" for mode in MODES for corner in CORNERS]
    lines = []
    failures = []

    # The constraints must stand alone
    for name in wanted:
        sdc = Path(args.sdc) if args.sdc else handoff / level / f"{level}_{name}.sdc"
        outside = standalone(sdc)
        if outside:
            failures.append(f"{sdc} reaches outside itself: {', '.join(outside)}")
        print(f"readback: {sdc.name} {'stands alone' if not outside else 'does not stand alone'}", flush=True)

    rows = []
    for name in wanted:
        mode, corner = name.split("_")
        folder = sessions / level / name
        for side in SIDES:
            flow = group_slacks(build / level / "final" / f"timing_{corner}_{mode}.{side}.rpt")
            back = group_slacks(folder / f"{side}.rpt")
            signoff_report = Path(args.signoff or "") / (args.signoff_config or level) / "timing" / mode / corner.upper() / f"{side}.rpt"
            signoff = group_slacks(signoff_report, 1000.0) if args.signoff and signoff_report.exists() else {}
            for group in sorted(set(flow) | set(back) | set(signoff)):
                ours, theirs, final = back.get(group), signoff.get(group), flow.get(group)
                verdict = "ok"
                if ours is None or final is None:
                    verdict = "FAIL: group missing"
                elif abs(ours - final) > TOLERANCE_PS:
                    verdict = f"FAIL: {ours - final:+.1f} ps from the flow"
                elif theirs is not None and abs(ours - theirs) > abs(final - theirs) + TOLERANCE_PS:
                    verdict = f"FAIL: {ours - theirs:+.1f} ps from sign-off"
                if verdict != "ok":
                    failures.append(f"{mode} {corner} {side} {group}: {verdict[6:]}")
                rows.append([mode, corner.upper(), side, group, cell(final), cell(theirs), cell(ours),
                             cell(None if ours is None or final is None else ours - final), verdict])
        gaps = unconstrained(folder / "gaps.rpt") - unconstrained(build / level / "final" / f"timing_{corner}_{mode}.gaps.rpt")
        if gaps:
            failures.append(f"{mode} {corner}: {len(gaps)} endpoints unconstrained in the readback only, "
                            f"such as {sorted(gaps)[0]}")
        print(f"readback: {level} {mode} {corner} compared", flush=True)

    tolerances = f"{TOLERANCE_PS:.0f} ps at every corner"
    lines.append(f"Readback of the hand-off constraints of {level}, slack in ps. Tolerance against the flow {tolerances};")
    lines.append("against sign-off, the flow's own distance from it plus the same.")
    lines.append("")
    lines += table(["Mode", "Corner", "Check", "Group", "Flow", "Sign-off", "Readback", "Readback-flow", "Verdict"], rows)
    lines.append("")
    lines += [f"FAIL {text}" for text in failures] or ["readback: every group within tolerance"]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
    return 1 if failures else 0


# Liberty, read into nested groups
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"\\]+|[(){}:;,]')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return TOKEN.findall(text)


def liberty_group(tokens, start):
    """Group starting after its '{': (attributes, child groups, next index)"""
    attributes, groups = {}, []
    index = start
    while tokens[index] != "}":
        name = tokens[index]
        if tokens[index + 1] == ":":
            attributes.setdefault(name, []).append(tokens[index + 2].strip('"'))
            index += 4 if tokens[index + 3] == ";" else 3
            continue
        if tokens[index + 1] != "(":
            raise Failure(f"unparsed Liberty near '{' '.join(tokens[index:index + 6])}'")
        close = tokens.index(")", index)
        arguments = [word.strip('"') for word in tokens[index + 2:close] if word != ","]
        if tokens[close + 1] == "{":
            child_attributes, children, index = liberty_group(tokens, close + 2)
            groups.append({"type": name, "args": arguments, "attributes": child_attributes, "groups": children})
        else:
            attributes.setdefault(name, []).append(arguments)
            index = close + 2 if tokens[close + 1] == ";" else close + 1
    return attributes, groups, index + 1


def read_liberty(path):
    tokens = liberty_tokens(Path(path).read_text())
    if tokens[:2] != ["library", "("]:
        raise Failure(f"{path}: not a Liberty library")
    attributes, groups, _ = liberty_group(tokens, tokens.index("{") + 1)
    templates = {group["args"][0]: group for group in groups if group["type"] == "lu_table_template"}
    cells = [group for group in groups if group["type"] == "cell"]
    if len(cells) != 1:
        raise Failure(f"{path}: {len(cells)} cells, not one")
    return templates, cells[0]


def pins(group):
    for child in group["groups"]:
        if child["type"] == "pin":
            yield child
        elif child["type"] == "bus":
            yield from pins(child)


def numbers(entries):
    return [[float(value) for value in text.split(",")] for text in entries]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = next((index for index, value in enumerate(axis) if value >= point), len(axis) - 1)
    upper = min(max(upper, 1), len(axis) - 1)
    low, high = axis[upper - 1], axis[upper]
    share = (point - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def lookup(table, templates, point):
    """A table's value at the point {variable: value}"""
    values = numbers(table["attributes"]["values"][0])
    template = templates.get(table["args"][0], {"attributes": {}})
    variables = [template["attributes"].get(f"variable_{n}", [None])[0] for n in (1, 2)]
    axes = []
    for n in (1, 2):
        own = table["attributes"].get(f"index_{n}") or template["attributes"].get(f"index_{n}")
        axes.append(numbers(own[0])[0] if own else None)
    if axes[0] is None:
        return values[0][0]
    if axes[1] is None:
        row = values[0] if len(values) == 1 else [row[0] for row in values]
        return interpolate(axes[0], row, point[variables[0]])
    column = [interpolate(axes[1], row, point[variables[1]]) for row in values]
    return interpolate(axes[0], column, point[variables[0]])


def timing_arcs(pin):
    for group in pin["groups"]:
        if group["type"] == "timing":
            attributes = group["attributes"]
            yield {"related": attributes.get("related_pin", [""])[0], "type": attributes["timing_type"][0],
                   "early": "sdf_cond" in attributes,
                   "tables": {table["type"]: table for table in group["groups"]}}


# Clocks, uncertainty, derates, loads and ports under exceptions, from the hand-off constraints
def constraint_facts(path):
    text = Path(path).read_text().replace("\\\n", " ")
    facts = {"period": {}, "setup": {}, "hold": {}, "late": 1.0, "early": 1.0, "load": {}, "excepted": set()}
    for line in text.splitlines():
        found = re.match(r"create_clock -name (\S+) -period (\S+)", line)
        if found:
            facts["period"][found.group(1)] = float(found.group(2))
        found = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)", line)
        if found:
            facts[found.group(1)][found.group(3)] = float(found.group(2))
        found = re.match(r"set_timing_derate -(early|late) (\S+)$", line.strip())
        if found:
            facts[found.group(1)] = float(found.group(2))
        found = re.match(r"set_load -pin_load (\S+) \[get_ports \{(.+)\}\]", line)
        if found:
            facts["load"][found.group(2)] = float(found.group(1))
        if re.match(r"set_(max_delay|min_delay|false_path|multicycle_path)\b", line):
            facts["excepted"] |= set(re.findall(r"get_ports \{([^}]+)\}", line))
    if not facts["period"]:
        raise Failure(f"{path}: no clock")
    return facts


def port_timing(path):
    """{'input'|'output': {port: {(clock, edge): {'r': (min, max), 'f': (min, max)}}}}, periods by
    (clock, paths, clock edge), latencies and the slow clock edges"""
    if not Path(path).exists():
        raise Failure(f"no port timing {path}")
    found = {"input": {}, "output": {}, "period": {}, "latency": {}, "transition": {}}
    port = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "period" and len(words) == 5:
            found["period"][tuple(words[1:4])] = float(words[4])
        elif words[0] == "transition":
            found["transition"][words[1]] = float(words[2])
        elif words[0] == "latency":
            found["latency"][words[1]] = (float(words[2]), float(words[3]))
        elif words[0] in ("input", "output"):
            port = found[words[0]].setdefault(words[1], {})
        elif re.match(r"^r ---:--- f ---:---$", line):
            continue
        elif line.startswith("("):
            times = re.match(r"^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$", line)
            if not times or port is None:
                raise Failure(f"{path}: unparsed line: {line}")
            value = [None if text == "---" else float(text) for text in times.groups()[2:]]
            port[(times.group(1), times.group(2))] = {"r": tuple(value[0:2]), "f": tuple(value[2:4])}
        else:
            raise Failure(f"{path}: unparsed line: {line}")
    return found


def view_input(arcs, clock, edge, period, facts):
    """Latest and earliest arrival that the view allows at an input, launched on a clock edge, by data edge"""
    launch = 0.0 if edge == "^" else period / 2
    allowed = {"r": [None, None], "f": [None, None]}
    for arc in arcs:
        kind = re.match(r"(setup|hold)_(rising|falling)$", arc["type"])
        if arc["related"] != clock or not kind:
            continue
        capture = period if kind.group(2) == "rising" else period / 2
        capture += period if capture <= launch else 0.0
        for data, name in (("r", "rise_constraint"), ("f", "fall_constraint")):
            if name not in arc["tables"]:
                continue
            value = lookup(arc["tables"][name], facts["templates"],
                           {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0})
            if kind.group(1) == "setup":
                latest = capture - value - facts["setup"].get(clock, 0.0)
                allowed[data][1] = latest if allowed[data][1] is None else min(allowed[data][1], latest)
            else:
                earliest = capture - period + value + facts["hold"].get(clock, 0.0)
                allowed[data][0] = earliest if allowed[data][0] is None else max(allowed[data][0], earliest)
    return allowed


def view_output(arcs, clock, edge, load, facts):
    """Earliest and latest arrival of the view at an output, with the session's derates"""
    reached = {"r": [None, None], "f": [None, None]}
    wanted = "rising_edge" if edge == "^" else "falling_edge"
    for arc in arcs:
        if arc["related"] != clock or arc["type"] != wanted:
            continue
        side, derate = (0, facts["early"]) if arc["early"] else (1, facts["late"])
        for data, name in (("r", "cell_rise"), ("f", "cell_fall")):
            if name in arc["tables"]:
                value = derate * lookup(arc["tables"][name], facts["templates"],
                                        {"input_net_transition": 0.0, "total_output_net_capacitance": load})
                reached[data][side] = value
    return reached


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def liberty(args):
    level = args.level
    handoff = Path(args.handoff)
    facts = constraint_facts(handoff / level / f"{level}_func_ss.sdc")
    lines = [f"Timing views of {level} against its own port timing at each corner, in ps. Allowed arrivals at inputs",
             "and reached arrivals at outputs count from the launching clock edge at the clock port; the views' delays",
             f"take the constraints' derates ({facts['early']} early, {facts['late']} late), as the top applies them.",
             "Minimum periods are compared for a clock edge as slow as the clock pin's max_transition in the view,",
             "for which the view states them. Each row gives the worst port of a bus and the largest difference",
             "over its ports.", ""]
    for corner in CORNERS:
        templates, lane = read_liberty(handoff / level / f"{level}_{corner}.lib")
        facts["templates"] = templates
        timing = port_timing(handoff / "checks/ports" / f"{level}_{corner}.txt")
        arcs = {pin["args"][0]: list(timing_arcs(pin)) for pin in pins(lane)}
        rows = []

        # Clocks: period and insertion
        for clock, period in sorted(facts["period"].items()):
            source = next((name for name, pin_arcs in arcs.items()
                           if any(arc["type"] == "minimum_period" and arc["related"] == name for arc in pin_arcs)
                           and (name == clock or clock not in arcs)), None)
            pin_arcs = arcs.get(clock) or arcs.get(source) or []
            if not pin_arcs:
                continue
            pin = clock if clock in arcs else source
            for arc in pin_arcs:
                if arc["type"] == "minimum_period":
                    view = lookup(arc["tables"]["rise_constraint"], templates, {})
                    if (clock, "registers", "slow") not in timing["period"] or pin not in timing["transition"]:
                        raise Failure(f"{level}_{corner}.txt: no minimum period of {clock} at the view's edge on {pin}")
                    own = timing["period"][(clock, "registers", "slow")]
                    sharp = timing["period"].get((clock, "registers", "sharp"))
                    ports = timing["period"].get((clock, "ports", "slow"))
                    rows.append([clock, "minimum period", cell(view), cell(own), cell(view - own),
                                 f"edge of {cell(timing['transition'][pin])} ps, {cell(sharp)} with a sharp edge, "
                                 f"{cell(ports)} with port paths"])
                if arc["type"] in ("max_clock_tree_path", "min_clock_tree_path"):
                    late = arc["type"].startswith("max")
                    view = (facts["late"] if late else facts["early"]) * lookup(
                        arc["tables"]["cell_rise"], templates, {"input_net_transition": 0.0})
                    own = timing["latency"].get(clock, (None, None))[1 if late else 0]
                    note = f"own leaves out the registers in {' '.join(args.blocks)}" if args.blocks else ""
                    rows.append([clock, f"insertion {'max' if late else 'min'}", cell(view), cell(own),
                                 cell(view - own if own is not None else None), note])

        # Ports, by bus
        summary = {}
        for direction in ("input", "output"):
            for port, launches in timing[direction].items():
                if port not in arcs:
                    raise Failure(f"{level}_{corner}.lib: no pin {port}")
                for (clock, edge), own in launches.items():
                    period = facts["period"].get(clock)
                    if period is None:
                        continue
                    if direction == "input":
                        view = view_input(arcs[port], clock, edge, period, facts)
                        quantities = (("earliest", 0, max), ("latest", 1, min))
                    else:
                        view = view_output(arcs[port], clock, edge, facts["load"].get(port, 0.0), facts)
                        quantities = (("min", 0, min), ("max", 1, max))
                    for name, side, worst in quantities:
                        for data in ("r", "f"):
                            mine, theirs = view[data][side], own[data][side]
                            if mine is None and theirs is None:
                                continue
                            key = (bus(port), f"{direction} {name} ({clock} {edge})")
                            entry = summary.setdefault(key, {"view": None, "own": None, "diff": None, "ports": set(),
                                                             "missing": 0, "others": set()})
                            entry["ports"].add(port)
                            entry["others"] |= {arc["related"] for arc in arcs[port]
                                                if arc["related"] and arc["related"] != clock}
                            if mine is None or theirs is None:
                                entry["missing"] += 1
                                continue
                            entry["view"] = mine if entry["view"] is None else worst(entry["view"], mine)
                            entry["own"] = theirs if entry["own"] is None else worst(entry["own"], theirs)
                            if entry["diff"] is None or abs(mine - theirs) > abs(entry["diff"]):
                                entry["diff"] = mine - theirs
        for (name, quantity), entry in sorted(summary.items()):
            notes = []
            if entry["ports"] & facts["excepted"]:
                notes.append("exception in the constraints")
            if entry["missing"]:
                notes.append(f"{entry['missing']} arcs on one side only")
            if entry["others"]:
                notes.append(f"view also has arcs to {', '.join(sorted(entry['others']))}")
            rows.append([name, quantity, cell(entry["view"]), cell(entry["own"]), cell(entry["diff"]), ", ".join(notes)])
        lines.append(f"{corner.upper()}")
        lines += table(["Pin", "Quantity", "View", "Own", "View-own", "Note"], rows)
        lines.append("")
        print(f"liberty: {level} {corner} compared", flush=True)
    text = "\n".join(lines)
    print(text)
    if args.out:
        Path(args.out).write_text(text + "\n")
    return 0


def manifest(args):
    folder = Path(args.handoff) / args.level
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                             check=True).stdout.split("\n")
    files = []
    for path in sorted(folder.iterdir()):
        if path.name == "manifest.json" or not path.is_file():
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                digest.update(block)
        files.append({"file": path.name, "bytes": path.stat().st_size, "sha256": digest.hexdigest()})
    if not files:
        raise Failure(f"nothing to list in {folder}")
    record = {"level": args.level, "run": args.run, "commit": commit,
              "uncommitted_changes": sorted(line[3:] for line in changed if line.strip()), "files": files}
    (folder / "manifest.json").write_text(json.dumps(record, indent=2) + "\n")
    print(f"manifest: {folder / 'manifest.json'}, {len(files)} files, run {args.run}, commit {commit[:12]}"
          + (", with uncommitted changes" if record["uncommitted_changes"] else ""))
    return 0


def drop_clock(args):
    """A copy of the constraints without one clock and every command that names it"""
    text = Path(args.sdc).read_text().replace("\\\n", "\x00")
    pattern = re.compile(rf"(?<![\w$.\[]){re.escape(args.clock)}(?![\w\]])")
    kept = [line for line in text.splitlines() if not pattern.search(line)]
    dropped = len(text.splitlines()) - len(kept)
    if not dropped:
        raise Failure(f"{args.sdc}: no command names {args.clock}")
    Path(args.out).write_text("\n".join(kept).replace("\x00", "\\\n") + "\n")
    print(f"drop-clock: {dropped} commands naming {args.clock} left out of {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("readback")
    command.add_argument("level")
    command.add_argument("--build", required=True)
    command.add_argument("--handoff", required=True)
    command.add_argument("--signoff")
    command.add_argument("--signoff-config", help="name of the level's sign-off configuration, if not the level's")
    command.add_argument("--readback", help="folder of the sessions, if not the hand-off's own")
    command.add_argument("--sdc", help="constraints read back, if not the hand-off's own")
    command.add_argument("--sessions", help="MODE_CORNER,... to compare")
    command.add_argument("--out")
    command = commands.add_parser("liberty")
    command.add_argument("level")
    command.add_argument("--handoff", required=True)
    command.add_argument("--blocks", nargs="*", default=[], help="hardened blocks of the level")
    command.add_argument("--out")
    command = commands.add_parser("manifest")
    command.add_argument("level")
    command.add_argument("--handoff", required=True)
    command.add_argument("--run", required=True)
    command = commands.add_parser("drop-clock")
    command.add_argument("clock")
    command.add_argument("sdc")
    command.add_argument("out")
    args = parser.parse_args()
    try:
        return {"readback": readback, "liberty": liberty, "manifest": manifest,
                "drop-clock": drop_clock}[args.command](args)
    except (Failure, OSError, KeyError, ValueError, IndexError, subprocess.CalledProcessError) as error:
        print(f"handoff: {args.command} failed: {type(error).__name__}: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
