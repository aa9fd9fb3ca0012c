#!/usr/bin/env python3
"""Add a placed run of a level to runs/runs.csv."""

import csv
import datetime
import json
import subprocess
import sys
from pathlib import Path

from check_floorplan import plan_utilization

COLUMNS = ["run", "date", "commit", "level", "stage", "wns_ps", "tns_ps", "worst_hold_ps",
           "overflow", "drc", "cell_area_um2", "utilization_pct"]


def main():
    run, level = sys.argv[1], sys.argv[2]
    folder = Path("build") / level / "pnr"
    metrics = json.load(open(folder / "6_place.metrics.json"))
    facts = json.load(open(folder / "6_place.facts.json"))
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                            check=True).stdout.strip()

    # Routing overflow and DRC markers come with routing, which placement runs do not reach
    row = {"run": run, "date": datetime.date.today().isoformat(), "commit": commit, "level": level,
           "stage": facts["stage"], "wns_ps": f"{metrics['wns_ps']:.1f}", "tns_ps": f"{metrics['tns_ps']:.1f}",
           "worst_hold_ps": f"{metrics['hold_ps']:.1f}", "overflow": "-", "drc": "-",
           "cell_area_um2": f"{metrics['cell_area_um2']:.0f}", "utilization_pct": f"{plan_utilization(facts):.1f}"}

    table = Path("runs/runs.csv")
    rows = list(csv.DictReader(table.open())) if table.exists() else []
    rows = [r for r in rows if r["run"] != run] + [row]
    with table.open("w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print("record: " + ", ".join(f"{k} {v}" for k, v in row.items()))


if __name__ == "__main__":
    main()
