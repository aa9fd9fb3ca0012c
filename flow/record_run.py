#!/usr/bin/env python3
"""Add a run of a level to runs/runs.csv, routed where the level has been."""

import csv
import datetime
import json
import re
import subprocess
import sys
from pathlib import Path

from check_floorplan import plan_utilization, start_utilization

COLUMNS = ["run", "date", "commit", "level", "stage", "wns_ps", "tns_ps", "worst_hold_ps",
           "overflow", "drc", "cell_area_um2", "utilization_pct", "start_utilization_pct"]


def cell_area(facts):
    return sum((i[3][2] - i[3][0]) * (i[3][3] - i[3][1]) for i in facts["instances"]
               if i[2] == "cell" and not i[1].startswith("FILLER"))


def routed(level, folder):
    """Setup at SS in func mode, the worst hold of both modes at every corner, overflow and markers."""
    final = folder.parent / "final"
    paths = [final / f"timing_{corner}.json" for corner in ("ss", "tt", "ff")]
    if not all(path.exists() for path in paths) or not (folder / "10_final.facts.json").exists():
        return None
    timing = [json.loads(path.read_text()) for path in paths]
    ss = next(t for t in timing if t["corner"] == "ss")["modes"]["func"]
    hold = min(m["hold_wns_ps"] for t in timing for m in t["modes"].values())
    if (folder / "9_eco.log").exists():
        overflow = re.search(r"flow: global route of the changes: ([\d.]+) overflow", (folder / "9_eco.log").read_text()).group(1)
        overflow = f"{float(overflow):.0f}"
        markers = folder / "eco.drc.rpt"
    else:
        overflow = re.search(r"flow: global route: (\d+) gcell edges", (folder / "8_grt.log").read_text()).group(1)
        markers = folder / "9_route.drc.rpt"
    drc = sum(1 for line in markers.read_text().splitlines() if line.startswith("violation type:"))
    facts = json.load(open(folder / "10_final.facts.json"))
    return {"stage": facts["stage"], "wns_ps": f"{ss['setup_wns_ps']:.1f}", "tns_ps": f"{ss['setup_tns_ps']:.1f}",
            "worst_hold_ps": f"{hold:.1f}", "overflow": overflow, "drc": str(drc),
            "cell_area_um2": f"{cell_area(facts):.0f}", "utilization_pct": f"{plan_utilization(facts):.1f}",
            "start_utilization_pct": start(folder)}


def start(folder):
    """The level's starting utilization; an ECO keeps the release's floorplan and takes its figure."""
    facts = folder / "5_scan.facts.json"
    if not facts.exists() and (folder / "9_eco.log").exists():
        facts = folder.parents[2] / folder.parent.name / "pnr" / "5_scan.facts.json"
    return f"{start_utilization(json.load(open(facts))):.1f}"


def placed(folder):
    """Placed runs reach neither routing overflow nor DRC markers."""
    metrics = json.load(open(folder / "6_place.metrics.json"))
    facts = json.load(open(folder / "6_place.facts.json"))
    return {"stage": facts["stage"], "wns_ps": f"{metrics['wns_ps']:.1f}", "tns_ps": f"{metrics['tns_ps']:.1f}",
            "worst_hold_ps": f"{metrics['hold_ps']:.1f}", "overflow": "-", "drc": "-",
            "cell_area_um2": f"{metrics['cell_area_um2']:.0f}", "utilization_pct": f"{plan_utilization(facts):.1f}",
            "start_utilization_pct": start(folder)}


def main():
    run, level = sys.argv[1], sys.argv[2]
    build = sys.argv[3] if len(sys.argv) > 3 else "build"
    folder = Path(build) / level / "pnr"
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                            check=True).stdout.strip()
    row = {"run": run, "date": datetime.date.today().isoformat(), "commit": commit, "level": level}
    row.update(routed(level, folder) or placed(folder))

    table = Path("runs/runs.csv")
    rows = list(csv.DictReader(table.open())) if table.exists() else []
    rows = [r for r in rows if r["run"] != run] + [row]
    with table.open("w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=COLUMNS, lineterminator="\n", restval="-")
        writer.writeheader()
        writer.writerows(rows)
    print("record: " + ", ".join(f"{k} {v}" for k, v in row.items()))


if __name__ == "__main__":
    main()
