#!/usr/bin/env python3
"""Latest layout of each level"""

import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

USAGE = "layout.py database LEVEL | netlist LEVEL | export LEVEL..."
# Build tree, as make exports it
BUILD = Path(os.environ.get("FLOW_BUILD") or "build")
EXPORT = BUILD / "checks/layout"


def stage_number(path):
    return int(re.match(r"(\d+)_", path.name).group(1))


def latest_database(level):
    """The last stage of the level's run of stages. A stage is current when its
    database is no older than the stamp of its inputs, which changes only with
    their content; a stage older than its stamp is left from an earlier run, and
    so are the stages after it."""
    stages = sorted((p for p in (BUILD / level / "pnr").glob("*.odb") if re.match(r"\d+_", p.name)), key=stage_number)
    if not stages:
        raise FileNotFoundError(f"no layout stage of {level} in {BUILD / level / 'pnr'}")
    latest = None
    for stage in stages:
        stamp = stage.with_suffix(".sha")
        if not stamp.exists() or stage.stat().st_mtime < stamp.stat().st_mtime:
            break
        latest = stage
    if latest is None:
        raise FileNotFoundError(f"{stages[0]} is older than its inputs' stamp")
    return latest


def sources(level, corner):
    """Netlist and SPEF of a level at a corner: the flow's final extraction when it is
    as new as the latest stage, else the export of that stage with placement estimates."""
    database = latest_database(level)
    final = BUILD / level / "final"
    netlist = final / f"{level}.v"
    spef = final / f"{level}_{corner.lower()}.spef"
    if netlist.exists() and spef.exists() and netlist.stat().st_mtime >= database.stat().st_mtime:
        return netlist, spef, f"extracted, {final}"
    netlist = EXPORT / level / f"{level}.v"
    spef = EXPORT / level / f"{level}.spef"
    if not netlist.exists() or not spef.exists():
        raise FileNotFoundError(f"no export of {database} in {EXPORT / level}")
    if netlist.stat().st_mtime < database.stat().st_mtime:
        raise FileNotFoundError(f"the export in {EXPORT / level} is older than {database}")
    return netlist, spef, f"estimated from placement, {database}"


def export(level):
    """Run checks/export.tcl on the latest database, with the router command of CHECK_EXPORT."""
    database = latest_database(level)
    folder = EXPORT / level
    netlist = folder / f"{level}.v"
    inputs = [database, Path("checks/export.tcl")]
    if netlist.exists() and all(netlist.stat().st_mtime >= path.stat().st_mtime for path in inputs):
        print(f"layout: {level}: the export of {database} is up to date")
        return
    template = os.environ.get("CHECK_EXPORT")
    if not template:
        sys.exit("layout: CHECK_EXPORT is not set (tools/checks.mk gives the router command)")
    folder.mkdir(parents=True, exist_ok=True)
    netlist.unlink(missing_ok=True)
    print(f"layout: {level}: exporting {database}", flush=True)
    environment = dict(os.environ, FLOW_LEVEL=level, FLOW_IN=str(database), FLOW_STAGE="export",
                       CHECK_OUT=str(folder))
    command = template.format(script="checks/export.tcl", log=folder / "export.log")
    run = subprocess.run(shlex.split(command), env=environment, stdout=subprocess.DEVNULL)
    if run.returncode != 0 or not netlist.exists():
        sys.exit(f"layout: {level}: export failed with exit {run.returncode}, see {folder / 'export.log'}")


if __name__ == "__main__":
    if sys.argv[1:2] == ["database"]:
        print(latest_database(sys.argv[2]))
    elif sys.argv[1:2] == ["netlist"]:
        print(sources(sys.argv[2], "SS")[0])
    elif sys.argv[1:2] == ["export"]:
        for name in sys.argv[2:]:
            export(name)
    else:
        sys.exit(f"usage: {USAGE}")
