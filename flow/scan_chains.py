#!/usr/bin/env python3
"""Scan chain order of a placed level."""

import json
import math
import re
import sys
from pathlib import Path

# Chain groups of each level: the clock sources of their flops, and the
# chains they fill. A group that shares a chain with the one before it is
# joined behind a lockup latch clocked by the earlier group's clock. A flop
# named by "last" ends its chain: the CFG_CLK divider, whose clock comes
# early by design, so that no flop of the chain takes its output, and the
# CFG_CLK spare flops, so that no register of the divided clock takes a spare's
# output at its scan input: the sign-off's equivalence leaves such a spare's
# next state undecided (signoff-top-r9), and proves it with the spares last.
PLANS = {
    "swi_lane": [
        {"group": "srx", "sources": ["u_srx_mux.u_mux"], "chains": [0, 1]},
        {"group": "core", "sources": ["core_clk", "u_gate.u_icg", "u_chain.u_gate.u_icg"], "chains": [2, 3]},
    ],
    "rorqual_swi": [
        {"group": "core", "sources": ["u_clock_root.u_core_mux.u_mux"], "chains": [32, 33, 34],
         "last": r"^u_clock_root\.div_q"},
        {"group": "ring_west", "sources": ["u_gate_ring_west.u_icg"], "chains": [35, 36]},
        {"group": "ring_east", "sources": ["u_gate_ring_east.u_icg"], "chains": [37, 38]},
        {"group": "gather", "sources": ["u_gate_gather.u_icg"], "chains": [39]},
        {"group": "cfg", "sources": ["u_clock_root.u_cfg_mux.u_mux"], "chains": [39],
         "last": r"^spare_cfg_f\d+_flop_0$"},
    ],
}

# The lanes' chains pass through their own pins at the top
LANE_CHAINS = 4
LANES = 8


def distance(a, b):
    return abs(a["x"] - b["x"]) + abs(a["y"] - b["y"])


def split(flops, parts):
    """Cut a set of flops into compact parts of equal size by recursive bisection."""
    if parts == 1:
        return [flops]
    xs = [f["x"] for f in flops]
    ys = [f["y"] for f in flops]
    axis = "x" if max(xs) - min(xs) >= max(ys) - min(ys) else "y"
    ordered = sorted(flops, key=lambda f: (f[axis], f["name"]))
    first = parts // 2
    cut = round(len(ordered) * first / parts)
    return split(ordered[:cut], first) + split(ordered[cut:], parts - first)


def walk(flops, start):
    """Nearest-neighbour tour from a point, on a grid of buckets to stay fast."""
    if not flops:
        return []
    size = max(2.0, math.sqrt(max(1.0, span(flops)) / len(flops)) * 2)
    buckets = {}
    for flop in flops:
        buckets.setdefault((int(flop["x"] // size), int(flop["y"] // size)), []).append(flop)
    order = []
    here = start
    left = len(flops)
    while left:
        cx, cy = int(here["x"] // size), int(here["y"] // size)
        best = None
        ring = 0
        while best is None or ring * size <= distance(here, best) + size:
            for bx in range(cx - ring, cx + ring + 1):
                for by in range(cy - ring, cy + ring + 1):
                    if max(abs(bx - cx), abs(by - cy)) != ring:
                        continue
                    for flop in buckets.get((bx, by), ()):
                        if best is None or (distance(here, flop), flop["name"]) < (distance(here, best), best["name"]):
                            best = flop
            ring += 1
        buckets[(int(best["x"] // size), int(best["y"] // size))].remove(best)
        order.append(best)
        here = best
        left -= 1
    return order


def span(flops):
    xs = [f["x"] for f in flops]
    ys = [f["y"] for f in flops]
    return (max(xs) - min(xs) + 1) * (max(ys) - min(ys) + 1)


def plan_chains(level, flops, ports):
    by_source = {}
    for flop in flops:
        by_source.setdefault(flop["source"], []).append(flop)
    chains = {}
    placed = set()
    for group in PLANS[level]:
        members = [f for source in group["sources"] for f in by_source.get(source, [])]
        if not members:
            raise SystemExit(f"scan chains: group {group['group']} has no flops")
        parts = split(members, len(group["chains"]))

        # Give the parts to the chains in the order of their pins along the edge
        pins = sorted(group["chains"], key=lambda c: (ports[f"scan_in[{c}]"]["x"], ports[f"scan_in[{c}]"]["y"]))
        parts.sort(key=lambda part: (sum(f["x"] for f in part) / len(part), sum(f["y"] for f in part) / len(part)))
        for chain, part in zip(pins, parts):
            entry = chains.setdefault(chain, {"index": chain, "elements": []})
            start = entry["elements"][-1] if entry["elements"] else ports[f"scan_in[{chain}]"]

            # Falling-edge flops lead, so that no bit passes two flops in one cycle
            ending = re.compile(group["last"]) if "last" in group else None
            closing = [f for f in part if ending and ending.search(f["name"].replace("\\", ""))]
            falling = walk([f for f in part if f["edge"] == "fall" and f not in closing], start)
            rising = walk([f for f in part if f["edge"] == "rise" and f not in closing],
                          falling[-1] if falling else start)
            closing = walk(closing, (falling + rising)[-1] if falling + rising else start)
            tail = falling + rising + closing
            if entry["elements"]:
                last = entry["elements"][-1]
                entry["elements"].append({"name": f"scan_lockup_{chain}", "kind": "lockup", "edge": "low",
                                          "clock_of": last["name"], "group": last["group"],
                                          "x": last["x"], "y": last["y"]})
            for flop in tail:
                entry["elements"].append(dict(flop, kind="flop", group=group["group"]))
                placed.add(flop["name"])
    left = [f["name"] for f in flops if f["name"] not in placed]
    if left:
        raise SystemExit(f"scan chains: {len(left)} flops in no group, such as {left[:3]} "
                         f"(sources {sorted({f['source'] for f in flops if f['name'] not in placed})})")
    return [chains[c] for c in sorted(chains)]


def record(level, chains):
    """Chain order for the shift test: each flop inverts, a lockup latch does not."""
    out = []
    for chain in chains:
        inverted = False
        elements = []
        for element in chain["elements"]:
            pin = "SI" if element["kind"] == "flop" else "D"
            elements.append({"instance": element["name"].replace("\\", ""), "pin": pin, "kind": element["kind"],
                             "clock_edge": element["edge"], "group": element["group"], "inverted": inverted})
            if element["kind"] == "flop":
                inverted = not inverted
        out.append({"index": chain["index"], "scan_in": f"scan_in[{chain['index']}]",
                    "scan_out": f"scan_out[{chain['index']}]",
                    "flops": sum(1 for e in elements if e["kind"] == "flop"),
                    "scan_out_inverted": inverted, "elements": elements})
    if level == "rorqual_swi":
        for lane in range(LANES):
            for chain in range(LANE_CHAINS):
                index = lane * LANE_CHAINS + chain
                out.append({"index": index, "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]",
                            "block": f"u_lane{lane}", "block_chain": chain,
                            "block_chains": "build/swi_lane/scan/chains.json"})
        out.sort(key=lambda c: c["index"])
    return {"level": level, "generator": "flow/scan_chains.py",
            "note": "inverted: the register holds the complement of the bit that entered at scan_in; "
                    "scan_out_inverted: the chain's output is the complement of the bit that entered",
            "chains": out}


def main():
    level, flops_path, order_path, record_path = sys.argv[1:5]
    data = json.load(open(flops_path))
    chains = plan_chains(level, data["flops"], data["ports"])

    # Order for the stitching script: one element a line
    with open(order_path, "w") as out:
        for chain in chains:
            out.write(f"chain {chain['index']}\n")
            for element in chain["elements"]:
                if element["kind"] == "flop":
                    out.write(f"flop {element['name']}\n")
                else:
                    out.write(f"lockup {element['name']} {element['clock_of']}\n")
    Path(record_path).parent.mkdir(parents=True, exist_ok=True)
    json.dump(record(level, chains), open(record_path, "w"), indent=1)
    for chain in chains:
        flops = [e for e in chain["elements"] if e["kind"] == "flop"]
        wire = sum(distance(a, b) for a, b in zip(chain["elements"], chain["elements"][1:]))
        lockups = len(chain["elements"]) - len(flops)
        groups = "+".join(dict.fromkeys(e["group"] for e in chain["elements"]))
        print(f"flow: chain {chain['index']}: {len(flops)} flops of {groups}, {lockups} lockup latches, "
              f"{wire:.0f} um between flops")


if __name__ == "__main__":
    main()
