#!/usr/bin/env python3
"""Test of the clock and timing checks"""

import copy
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import flat
import layout
from verdict import Check

COLUMNS = ["pin", "parent", "clocks", "sink_edge", "generator", "cell", "max_rise", "max_fall", "min_rise",
           "min_fall", "slew"]
GATES = ["u_gate_ring_west.u_icg", "u_gate_ring_east.u_icg", "u_gate_gather.u_icg"]


def pin(rows, name, parent, clock, rise, edge="-", generator=0, fall=None):
    fall = rise if fall is None else fall
    rows[name] = {"pin": name, "parent": parent, "clocks": clock, "sink_edge": edge, "generator": str(generator),
                  "cell": "port" if parent == "-" else "BUFx4_ASAP7_75t_R", "max_rise": rise, "max_fall": fall,
                  "min_rise": rise - 5, "min_fall": fall - 5, "slew": 30.0}


def network():
    """A trunk with taps at about 400 ps and leaves of about 160 ps."""
    rows = {}
    pin(rows, "core_clk", "-", "core_clk", 0.0)
    pin(rows, "root/A", "core_clk", "core_clk", 20.0)
    pin(rows, "root/Y", "root/A", "core_clk", 60.0)
    pin(rows, "trunk/A", "root/Y", "core_clk", 70.0)
    pin(rows, "trunk/Y", "trunk/A", "core_clk", 380.0)
    for k in range(8):
        lane = f"u_lane{k}"
        pin(rows, f"{lane}/buf/A", "trunk/Y", "core_clk", 400.0 + 2 * k)
        pin(rows, f"{lane}/buf/Y", f"{lane}/buf/A", "core_clk", 450.0 + 2 * k)
        for i in range(4):
            pin(rows, f"{lane}/r{i}/CLK", f"{lane}/buf/Y", "core_clk", 560.0 + 2 * k + 5 * i, "rise")
        pin(rows, f"srx{k}_clk", "-", f"srx{k}_clk", 0.0)
        pin(rows, f"{lane}/sbuf/A", f"srx{k}_clk", f"srx{k}_clk", 10.0)
        pin(rows, f"{lane}/sbuf/Y", f"{lane}/sbuf/A", f"srx{k}_clk", 200.0)
        for i in range(3):
            pin(rows, f"{lane}/s{i}/CLK", f"{lane}/sbuf/Y", f"srx{k}_clk", 300.0 + 5 * i, "rise")
        pin(rows, f"{lane}/sf/CLK", f"{lane}/sbuf/Y", f"srx{k}_clk", 300.0, "fall", fall=976.5625 + 310.0)
    for gate in GATES:
        pin(rows, f"{gate}/CLK", "trunk/Y", "core_clk", 410.0)
        pin(rows, f"{gate}/GCLK", f"{gate}/CLK", "core_clk", 440.0)
        for i in range(4):
            pin(rows, f"{gate}_r{i}/CLK", f"{gate}/GCLK", "core_clk", 575.0 + 5 * i, "rise")
    pin(rows, "core_buf/A", "trunk/Y", "core_clk", 400.0)
    pin(rows, "core_buf/Y", "core_buf/A", "core_clk", 440.0)
    for i in range(4):
        pin(rows, f"u_seq.r{i}/CLK", "core_buf/Y", "core_clk", 570.0 + 5 * i, "rise")
    pin(rows, "u_clock_root.div_q/CLK", "root/Y", "core_clk", 500.0, "rise", generator=1)
    pin(rows, "u_clock_root.u_cfg_mux.u_mux/Y", "-", "cfg_clk", 560.0)
    for i in range(4):
        pin(rows, f"u_regs.r{i}/CLK", "u_clock_root.u_cfg_mux.u_mux/Y", "cfg_clk", 700.0 + 5 * i, "rise")
    gates = {f"{gate}/ENA": [200.0, 50.0] for gate in GATES}
    gates |= {f"u_lane{k}/{gate}/ENA": [210.0, 40.0] for k in range(8) for gate in ("u_gate.u_icg", "u_chain.u_gate.u_icg")}
    summary = {"setup_wns": 12.5, "setup_tns": 0.0, "hold_wns": 3.0, "hold_tns": 0.0}
    # Worst path of each kind, the worst of them the session's worst
    kinds = {("within the top", "setup"): 12.5, ("top to lane", "setup"): 40.0, ("lane to top", "setup"): 55.0,
             ("within a lane", "setup"): 70.0, ("lane to lane", "setup"): None,
             ("within the top", "hold"): 9.0, ("top to lane", "hold"): 3.0, ("lane to top", "hold"): 12.0,
             ("within a lane", "hold"): 15.0, ("lane to lane", "hold"): None}
    return {"pins": rows, "gates": gates, "summary": summary, "kinds": kinds}


def clocks(mode):
    if mode == "shift":
        return [["scan_clk", 10000.0, 0.0, 5000.0]]
    return ([["core_clk", 740.7, 0.0, 370.35], ["cfg_clk", 1481.4, 0.0, 740.7]]
            + [[f"srx{k}_clk", 1953.125, 0.0, 976.5625] for k in range(8)])


def write(folder, sessions):
    for (corner, mode), session in sessions.items():
        path = folder / f"{corner}_{mode}"
        path.mkdir(parents=True, exist_ok=True)
        rows = ["\t".join(COLUMNS)]
        for row in session["pins"].values():
            clock = "scan_clk" if mode == "shift" and row["clocks"] else row["clocks"]
            rows.append("\t".join(str(row[c]) if c != "clocks" else clock for c in COLUMNS))
        (path / "clock_pins.tsv").write_text("\n".join(rows) + "\n")
        (path / "clocks.tsv").write_text("clock\tperiod\trise\tfall\n"
                                         + "".join("\t".join(map(str, c)) + "\n" for c in clocks(mode)))
        (path / "gates.tsv").write_text("pin\tsetup\thold\n" + "".join(
            f"{name}\t{setup}\t{hold}\n" for name, (setup, hold) in session["gates"].items()))
        (path / "summary.tsv").write_text("".join(f"{k}\t{v}\n" for k, v in session["summary"].items()))
        (path / "path_kinds.tsv").write_text("kind\tside\tendpoints\tslack\tstartpoint\tendpoint\n" + "".join(
            f"{kind}\t{side}\t" + (f"10\t{slack}\tu_seq.r0/CLK\tu_lane0/r1/D" if slack is not None else "0\t-\t-\t-")
            + "\n" for (kind, side), slack in session["kinds"].items()))
        (path / "session.log").write_text("made up by checks/timing_test.py\n")


def shift_lane(sessions, lane, delay):
    for (corner, mode), session in sessions.items():
        if corner == "SS":
            for name, row in session["pins"].items():
                if name.startswith(f"{lane}/") and "core_clk" in row["clocks"]:
                    row["max_rise"] += delay


def late_sink(sessions):
    for session in sessions.values():
        session["pins"]["u_seq.r3/CLK"]["max_rise"] = 700.0


def closed_gate(sessions):
    sessions[("SS", "func")]["gates"]["u_gate_ring_west.u_icg/ENA"][0] = -12.0


def unreached(sessions):
    session = sessions[("FF", "shift")]
    for name in [n for n in session["pins"] if n.startswith("u_gate_gather.u_icg_r")]:
        del session["pins"][name]


def slow_edge(sessions):
    sessions[("SS", "func")]["pins"]["trunk/Y"]["slew"] = 95.0


def garbled(sessions):
    sessions[("SS", "shift")]["pins"]["root/Y"]["cell"] = "BUFx4\tASAP7"


def hold_miss(sessions):
    sessions[("FF", "shift")]["summary"]["hold_wns"] = -4.0


def lost_figure(sessions):
    del sessions[("SS", "func")]["summary"]["setup_tns"]


def kind_gap(sessions):
    """The worst path of the session falls outside every kind."""
    sessions[("SS", "func")]["kinds"][("within the top", "setup")] = 20.0


# Each break, the check it goes to, and the item that must fail
BREAKS = [(lambda s: shift_lane(s, "u_lane3", 45.0), "clock_tree", "SS.lane_taps"),
          (late_sink, "clock_tree", "SS.insertion.core_clk"),
          (late_sink, "clock_tree", "FF.skew.core"),
          (closed_gate, "clock_tree", "SS.func.enable.u_gate_ring_west.u_icg/ENA"),
          (unreached, "clock_tree", "FF.shift.reach"),
          (slow_edge, "clock_tree", "SS.func.clock_slew"),
          (garbled, "clock_tree", "inputs"),
          (hold_miss, "flat_timing", "FF.shift.hold"),
          (lost_figure, "flat_timing", "inputs"),
          (kind_gap, "flat_timing", "SS.func.path_kinds")]


def run(script, folder, constraints):
    command = [sys.executable, f"checks/{script}.py", f"{script}_test", "--reuse", str(folder)]
    if script == "clock_tree":
        command += ["--table", str(folder / "trunk_table.rst"), "--constraints", str(constraints)]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    folder = Path(sys.argv[1] if len(sys.argv) > 1 else layout.BUILD / "checks/tests/timing")
    shutil.rmtree(folder, ignore_errors=True)

    # Constraints that limit the clock-path slew to 60 ps
    constraints = folder / "constraints"
    shutil.copytree("constraints", constraints)
    with open(constraints / "swi_common.sdc", "a") as sdc:
        sdc.write("\n# Clock-path slew, for the test only\nset_max_transition 60 -clock_path [all_clocks]\n")

    check = Check("timing_test")
    good = {(c, m): network() for c in flat.CORNERS for m in flat.MODES}
    write(folder / "good", good)
    for script in ("clock_tree", "flat_timing"):
        result = run(script, folder / "good", constraints)
        ok = result.returncode == 0 and f"{script}_test: PASS" in result.stdout
        if not check(f"{script} passes the made-up network", ok):
            print(result.stdout[-3000:])

    for number, (breaking, script, item) in enumerate(BREAKS, 1):
        sessions = copy.deepcopy(good)
        breaking(sessions)
        write(folder / f"break{number}", sessions)
        result = run(script, folder / f"break{number}", constraints)
        ok = result.returncode == 1 and f"{script}_test: {item}: FAILED" in result.stdout
        if not check(f"{script} fails {item} on break {number}", ok):
            print(result.stdout[-3000:])
    check.finish()


if __name__ == "__main__":
    main()
