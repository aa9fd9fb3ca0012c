"""Timer sessions of the flat design"""

import fnmatch
import hashlib
import os
import re
import shlex
import subprocess
from pathlib import Path

import layout

TOP = "rorqual_swi"
LANE = "swi_lane"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
OUT = layout.BUILD / "flat/timing"
SCRIPT = "checks/timing.tcl"
INPUTS = [SCRIPT, "checks/boundary.tcl", "checks/flat.py", "flow/kit.tcl"]

# Path exceptions are carried into the flat session; commands that drop arcs
# or whole clock pairs can't be confined to one lane, so they stop the check
EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path")
REFUSED = ("set_clock_groups", "set_disable_timing")
POINTS = ("-from", "-rise_from", "-fall_from", "-through", "-rise_through", "-fall_through",
          "-to", "-rise_to", "-fall_to")
FLAGS = ("-setup", "-hold", "-rise", "-fall", "-start", "-end", "-ignore_clock_latency", "-reset_path")
CONTROL = ("if", "foreach", "for", "while", "proc", "catch", "eval", "namespace")
QUERIES = {"get_ports": "ports", "get_pins": "pins", "get_cells": "cells", "get_nets": "nets", "get_clocks": "clocks"}

# The top's read_sdc is followed at once by the reports, so the lane
# exceptions are applied from a trace on read_sdc rather than from a step of
# checks/timing.tcl. A query that finds nothing ends the session, because an
# exception with an empty -from or -to would cover far more than the lane's.
# The timer reads the calling command of an exception as a list to find its
# line in the SDC, so the command is run by eval and not by {*}.
APPLY = r"""
proc lane_clock_map {instance} {
    global lane_clocks
    set map {}
    dict for {name port} $lane_clocks {
        set nets [get_nets -quiet -of_objects [get_pins -quiet $instance/$port]]
        lappend nets {*}[get_nets -quiet $instance/$port]
        set found {}
        foreach net $nets {
            foreach pin [get_pins -quiet -of_objects $net] {
                if {[get_property $pin is_hierarchical]} continue
                foreach clock [get_property $pin clocks] { lappend found [get_name $clock] }
            }
        }
        dict set map $name [lsort -unique $found]
    }
    return $map
}

proc apply_lane_exceptions {args} {
    global lane_instances lane_exceptions
    set applied [open $::env(CHECK_OUT)/lane_exceptions.sdc w]
    foreach instance $lane_instances {
        set clocks [lane_clock_map $instance]
        puts $applied "# $instance: [join [lmap {lane top} $clocks { string cat $lane " is " [join $top ,] }] {, }]"
        foreach exception $lane_exceptions {
            lassign $exception source command options points
            set words [concat $command $options]
            set text $words
            set counts {}
            foreach point $points {
                lassign $point option kind patterns
                set objects {}
                set shown {}
                foreach pattern $patterns {
                    if {$kind eq "clocks"} {
                        set names {}
                        dict for {lane top} $clocks { if {[string match $pattern $lane]} { lappend names {*}$top } }
                    } else {
                        set names [list $instance/$pattern]
                    }
                    set found [get_$kind -quiet $names]
                    if {![llength $found]} {
                        puts "lane exception: $source: $option \[get_$kind {$pattern}\] matches nothing under $instance"
                        close $applied
                        exit 1
                    }
                    lappend objects {*}$found
                    lappend shown {*}$names
                }
                lappend words $option $objects
                append text " $option \[get_$kind {$shown}\]"
                lappend counts [llength $objects]
            }
            eval $words
            puts $applied "$text ;# $source, found [join $counts " and "]"
        }
    }
    close $applied
}
"""


def lane_instances(netlist, lane=LANE):
    return re.findall(rf"^\s*{lane}\s+\\?(\S+)\s*\(", Path(netlist).read_text(), re.M)


def stamp(files):
    digest = hashlib.sha256()
    for path in files:
        status = Path(path).stat()
        digest.update(f"{path} {status.st_size} {status.st_mtime_ns}\n".encode())
    return digest.hexdigest()


def words(text):
    """Tcl words of one command, with braced and bracketed words kept whole."""
    found = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start = index
        if text[index] in "[{":
            opening = text[index]
            closing = "]" if opening == "[" else "}"
            depth = 0
            while index < len(text):
                depth += (text[index] == opening) - (text[index] == closing)
                index += 1
                if depth == 0:
                    break
            if depth:
                raise ValueError(f"unbalanced {opening} in: {text}")
        else:
            while index < len(text) and not text[index].isspace():
                index += 1
        found.append(text[start:index])
    return found


def balanced(text):
    return text.count("{") == text.count("}") and text.count("[") == text.count("]")


def commands(path, constraints):
    """(place, words) of every command in an SDC and in the project's files it sources."""
    lines = Path(path).read_text().splitlines()
    number = 0
    while number < len(lines):
        place = f"{path}:{number + 1}"
        text = lines[number].strip()
        number += 1
        if not text or text.startswith("#"):
            continue
        while (text.endswith("\\") or not balanced(text)) and number < len(lines):
            text = text[:-1] + " " + lines[number] if text.endswith("\\") else text + "\n" + lines[number]
            number += 1
        command = words(text)
        nested = re.search(rf"^\s*({'|'.join(EXCEPTIONS + REFUSED)})\b", text, re.M)
        if command[0] in CONTROL and nested:
            raise ValueError(f"{place}: {nested.group(1)} inside {command[0]} can't be carried into the flat design")
        if command[0] == "source" and command[1].startswith("constraints/"):
            yield from commands(Path(constraints) / command[1].removeprefix("constraints/"), constraints)
        else:
            yield place, command


def query(place, word):
    """(kind, patterns) of an object query such as [get_cells u_fifo.storage*]."""
    inner = words(word[1:-1]) if word.startswith("[") and word.endswith("]") else []
    if len(inner) != 2 or inner[0] not in QUERIES:
        raise ValueError(f"{place}: {word} is not a get_ports, get_pins, get_cells, get_nets or get_clocks "
                         "of names, which is all that can be placed under a lane")
    braced = inner[1].startswith("{")
    patterns = inner[1][1:-1].split() if braced else [inner[1]]
    allowed = r"[\w.*?/\[\]$]+" if braced else r"[\w.*?/]+"
    strange = [pattern for pattern in patterns if not re.fullmatch(allowed, pattern)]
    if strange or not patterns:
        raise ValueError(f"{place}: can't place '{' '.join(strange)}' of {word} under a lane")
    return QUERIES[inner[0]], patterns


def lane_clocks(path, constraints):
    """Clock names of the lane's SDC and the port each is created on."""
    clocks = {}
    for place, command in commands(path, constraints):
        if command[0] != "create_clock":
            continue
        name = command[command.index("-name") + 1] if "-name" in command else None
        kind, patterns = query(place, command[-1])
        if kind != "ports" or len(patterns) != 1 or not name:
            raise ValueError(f"{place}: a lane clock needs a name and one port to be found in the flat design")
        clocks[name] = patterns[0]
    return clocks


def translate(place, command, clocks):
    """One lane exception as (option words, points); each point is (option, kind, patterns).
    A lane port becomes the instance pin it stands for, and a path from or to a port
    becomes a path through that pin, ahead of or behind the lane's own -through points."""
    options, points = [], []
    index = 1
    while index < len(command):
        word = command[index]
        if word in POINTS:
            if index + 1 == len(command):
                raise ValueError(f"{place}: {word} has no objects")
            kind, patterns = query(place, command[index + 1])
            unknown = [pattern for pattern in patterns if kind == "clocks" and not fnmatch.filter(clocks, pattern)]
            if unknown:
                raise ValueError(f"{place}: {', '.join(unknown)} is no clock of the lane")
            role = "from" if "from" in word else "to" if word.endswith("to") else "through"
            if kind == "ports":
                word, kind = re.sub(r"from|to$", "through", word), "pins"
                order = {"from": 1, "through": 2, "to": 3}[role]
            else:
                order = {"from": 0, "through": 2, "to": 4}[role]
            points.append((order, word, kind, patterns))
            index += 2
        elif word == "-comment":
            index += 2
        elif word in FLAGS or re.fullmatch(r"-?\d+(\.\d*)?", word):
            options.append(word)
            index += 1
        else:
            raise ValueError(f"{place}: can't carry '{word}' of {command[0]} into the flat design")
    if all(kind == "clocks" for _, _, kind, _ in points):
        raise ValueError(f"{place}: {command[0]} names no port, pin, cell or net of the lane, "
                         "so it can't be confined to one lane")
    return options, [point[1:] for point in sorted(points, key=lambda point: point[0])]


def lane_exceptions(path, constraints):
    """The lane's exceptions and its clocks, as Tcl for the flat session."""
    clocks = lane_clocks(path, constraints)
    records = []
    for place, command in commands(path, constraints):
        if command[0] in REFUSED:
            raise ValueError(f"{place}: {command[0]} can't be confined to one lane")
        if command[0] not in EXCEPTIONS:
            continue
        options, points = translate(place, command, clocks)
        point_list = " ".join(f"{{{option} {kind} {{{' '.join(patterns)}}}}}" for option, kind, patterns in points)
        records.append(f"    {{{place} {command[0]} {{{' '.join(options)}}} {{{point_list}}}}}")
    clock_list = " ".join(f"{name} {port}" for name, port in clocks.items())
    return f"set lane_clocks {{{clock_list}}}\nset lane_exceptions {{\n" + "\n".join(records) + "\n}\n", len(records)


def session_root(out, constraints):
    """Folder the timer runs in: the project, or for other constraints a folder
    whose constraints/ is theirs, since checks/timing.tcl reads constraints/TOP.MODE.sdc."""
    if Path(constraints).resolve() == Path("constraints").resolve():
        return Path(".")
    root = Path(out) / "root"
    root.mkdir(parents=True, exist_ok=True)
    for name, target in (("checks", "checks"), ("flow", "flow"), ("constraints", constraints)):
        link = root / name
        if link.is_symlink():
            link.unlink()
        link.symlink_to(Path(target).resolve())
    return root


def level_sources(check, corner, top, lane, netlists):
    """Netlists of both levels, the parasitics by instance for the timer, the files they
    came from and the lane instances; NETLISTS (lane, top) go without parasitics."""
    if netlists:
        lane_netlist, top_netlist = map(Path, netlists)
        spefs, files = [], [lane_netlist, top_netlist]
        check.progress(f"{corner}: netlists {lane_netlist} and {top_netlist}, without parasitics")
    else:
        top_netlist, top_spef, top_kind = layout.sources(top, corner)
        lane_netlist, lane_spef, lane_kind = layout.sources(lane, corner)
        files = [lane_netlist, top_netlist, lane_spef, top_spef]
        check.progress(f"{corner}: top {top_kind}")
        check.progress(f"{corner}: lanes {lane_kind}")
    instances = lane_instances(top_netlist, lane)
    if not instances:
        raise ValueError(f"no {lane} instance in {top_netlist}")
    if not netlists:
        spefs = [".", top_spef.resolve()] + [word for name in instances for word in (name, lane_spef.resolve())]
    netlist_list = f"{lane_netlist.resolve()} {top_netlist.resolve()}"
    return netlist_list, " ".join(map(str, spefs)), files, instances


def sessions(check, out=OUT, top=TOP, lane=LANE, constraints="constraints", netlists=None, only=None):
    """Run the sessions whose inputs changed, in parallel; return their folders by (corner, mode).
    ONLY, a list of (corner, mode), runs and returns those sessions alone."""
    template = os.environ.get("CHECK_STA")
    root = session_root(out, constraints)
    exceptions = {}
    for mode in MODES:
        if only and not any(key[1] == mode for key in only):
            continue
        lane_sdc = Path(constraints) / f"{lane}.{mode}.sdc"
        exceptions[mode], count = lane_exceptions(lane_sdc, constraints)
        check.progress(f"{mode}: {count} exceptions of {lane_sdc}, applied under each lane")
    folders = {}
    running = []
    for corner in CORNERS:
        if only and not any(key[0] == corner for key in only):
            continue
        netlist_list, spef_list, files, instances = level_sources(check, corner, top, lane, netlists)
        check.progress(f"{corner}: {len(instances)} lanes, {' '.join(instances)}")
        for mode in MODES:
            if only and (corner, mode) not in only:
                continue
            folder = Path(out) / f"{corner}_{mode}"
            folders[(corner, mode)] = folder
            script = (f"# Flat {corner} {mode} session with the lane exceptions, written by checks/flat.py\n\n"
                      f"set lane_instances {{{' '.join(instances)}}}\n{exceptions[mode]}{APPLY}\n"
                      "trace add execution read_sdc leave apply_lane_exceptions\n"
                      f"source {SCRIPT}\n")
            inputs = [*files, *INPUTS, *sorted(Path(constraints).glob("*.sdc"))]
            key = hashlib.sha256((stamp(inputs) + script).encode()).hexdigest()
            if (folder / "stamp").exists() and (folder / "stamp").read_text() == key:
                check.progress(f"{corner} {mode}: inputs unchanged, timing reused")
                continue
            if not template:
                raise RuntimeError("CHECK_STA is not set (tools/checks.mk gives the timer command)")
            folder.mkdir(parents=True, exist_ok=True)
            (folder / "stamp").unlink(missing_ok=True)
            (folder / "lane_exceptions.sdc").unlink(missing_ok=True)
            (folder / "session.tcl").write_text(script)
            environment = dict(os.environ, CHECK_CORNER=corner, CHECK_MODE=mode, CHECK_TOP=top,
                               CHECK_OUT=str(folder.resolve()), CHECK_NETLISTS=netlist_list, CHECK_SPEFS=spef_list)
            check.progress(f"{corner} {mode}: timing, log in {folder / 'session.log'}")
            command = shlex.split(template.format(script=(folder / "session.tcl").resolve()))
            with open(folder / "session.log", "w") as log:
                process = subprocess.Popen(command, env=environment, cwd=root, stdout=log, stderr=subprocess.STDOUT)
            running.append((process, folder, key, corner, f"{corner} {mode} timing"))
    finish(check, running, ("lane exception:", "Error"))
    return folders


def finish(check, running, reasons=("Error",)):
    """Wait for each (process, folder, key, corner, label) of RUNNING and stamp the folder of each session
    that printed its done line; raise with the lines of the others that start with one of REASONS."""
    failures = []
    for process, folder, key, corner, label in running:
        code = process.wait()
        text = (folder / "session.log").read_text()
        if code != 0 or f"at {corner}: done" not in text:
            lines = [line for line in text.splitlines() if line.startswith(reasons)]
            failures.append(f"{label} ended with exit {code}, see {folder / 'session.log'}"
                            + "".join(f"\n    {line}" for line in lines[:5]))
            continue
        (folder / "stamp").write_text(key)
        check.progress(f"{label}: done")
    if failures:
        raise RuntimeError("\n".join(failures))


def folders(check, reuse=None, **design):
    """Session folders by (corner, mode): those under REUSE as they are, else fresh runs."""
    if reuse:
        return {(corner, mode): Path(reuse) / f"{corner}_{mode}" for corner in CORNERS for mode in MODES}
    return sessions(check, **design)


def read_table(path):
    """Rows of a tab-separated file with a header line, as dictionaries."""
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ValueError(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
        rows.append(dict(zip(header, fields)))
    return rows
