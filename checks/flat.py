"""Timer sessions of the flat design"""

import hashlib
import os
import re
import shlex
import subprocess
from pathlib import Path

import layout

TOP = "rorqual_swi"
LANE = "swi_lane"
CORNERS = ("SS", "FF")
MODES = ("func", "shift")
OUT = Path("build/checks/timing")
SCRIPT = "checks/timing.tcl"
INPUTS = [SCRIPT, "flow/kit.tcl", "constraints/swi_common.sdc"] + [f"constraints/{TOP}.{mode}.sdc" for mode in MODES]


def lane_instances(netlist):
    return re.findall(rf"^\s*{LANE}\s+\\?(\S+)\s*\(", Path(netlist).read_text(), re.M)


def stamp(files):
    digest = hashlib.sha256()
    for path in files:
        status = Path(path).stat()
        digest.update(f"{path} {status.st_size} {status.st_mtime_ns}\n".encode())
    return digest.hexdigest()


def sessions(check):
    """Run the sessions whose inputs changed, in parallel; return their folders by (corner, mode)."""
    template = os.environ.get("CHECK_STA")
    folders = {}
    running = []
    for corner in CORNERS:
        top_netlist, top_spef, top_kind = layout.sources(TOP, corner)
        lane_netlist, lane_spef, lane_kind = layout.sources(LANE, corner)
        instances = lane_instances(top_netlist)
        if not instances:
            raise ValueError(f"no {LANE} instance in {top_netlist}")
        check.progress(f"{corner}: top {top_kind}")
        check.progress(f"{corner}: {len(instances)} lanes {lane_kind}")
        spefs = [".", str(top_spef)] + [word for name in instances for word in (name, str(lane_spef))]
        for mode in MODES:
            folder = OUT / f"{corner}_{mode}"
            folders[(corner, mode)] = folder
            key = stamp([lane_netlist, top_netlist, lane_spef, top_spef, *INPUTS])
            if (folder / "stamp").exists() and (folder / "stamp").read_text() == key:
                check.progress(f"{corner} {mode}: inputs unchanged, timing reused")
                continue
            if not template:
                raise RuntimeError("CHECK_STA is not set (tools/checks.mk gives the timer command)")
            folder.mkdir(parents=True, exist_ok=True)
            (folder / "stamp").unlink(missing_ok=True)
            environment = dict(os.environ, CHECK_CORNER=corner, CHECK_MODE=mode, CHECK_TOP=TOP,
                               CHECK_OUT=str(folder), CHECK_NETLISTS=f"{lane_netlist} {top_netlist}",
                               CHECK_SPEFS=" ".join(spefs))
            log = open(folder / "session.log", "w")
            check.progress(f"{corner} {mode}: timing, log in {folder / 'session.log'}")
            process = subprocess.Popen(shlex.split(template.format(script=SCRIPT)), env=environment,
                                       stdout=log, stderr=subprocess.STDOUT)
            running.append((process, folder, key, corner, mode))
    for process, folder, key, corner, mode in running:
        code = process.wait()
        finished = "clock pins" in (folder / "session.log").read_text()
        if code != 0 or not finished:
            raise RuntimeError(f"timing of {corner} {mode} ended with exit {code}, see {folder / 'session.log'}")
        (folder / "stamp").write_text(key)
        check.progress(f"{corner} {mode}: done")
    return folders


def folders(check, reuse=None):
    """Session folders by (corner, mode): those under REUSE as they are, else fresh runs."""
    if reuse:
        return {(corner, mode): Path(reuse) / f"{corner}_{mode}" for corner in CORNERS for mode in MODES}
    return sessions(check)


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
