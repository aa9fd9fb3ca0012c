#!/usr/bin/env python3
"""Floorplan and scan check of a placed level.

Reads the facts that a layout stage wrote (flow/facts.tcl) and holds them to
the floorplan, the flow's settings and the locked routing limits. Exits 1 on
any failure and 2 when the facts cannot be read.
"""

import bisect
import fnmatch
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

import settings

ROW_HEIGHT = 0.27
TAP_REACH = 30.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def __call__(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            print(f"check: {name}: ok {detail}".rstrip())
        else:
            self.failed += 1
            print(f"check: {name}: FAILED {detail}".rstrip())


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(a, b):
    return area((max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])))


def inside(box, outer, slack=1e-3):
    return (box[0] >= outer[0] - slack and box[1] >= outer[1] - slack
            and box[2] <= outer[2] + slack and box[3] <= outer[3] + slack)


def side(box, die):
    """Die edge that a pin shape touches."""
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


def index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def check_common(check, level, facts, values):
    limits = tomllib.loads(Path(f"signoff/{level}.limits.toml").read_text())["routing"]
    cells = [i for i in facts["instances"] if i[2] in ("cell", "tap")]
    macros = [i for i in facts["instances"] if i[2] in ("macro", "block")]

    # Stage and placement
    check("stage", facts["stage"] == "6_place", f"({facts['stage']})")
    unplaced = [i[0] for i in facts["instances"] if i[5] not in ("PLACED", "FIRM", "FIXED", "LOCKED")]
    check("every instance placed", not unplaced, f"({len(unplaced)} unplaced, such as {unplaced[:3]})" if unplaced else "")
    outside = [i[0] for i in cells if not inside(i[3], facts["core"])]
    check("cells inside the core", not outside, f"({len(outside)} outside)" if outside else "")
    covered = [c[0] for c in cells for m in macros if overlap(c[3], m[3]) > 1e-6][:5]
    check("no cell over a macro", not covered, f"(such as {covered})" if covered else "")

    # Routing layers against the locked limits
    top = limits["top_layer"]
    supply_top = limits.get("top_supply_layer", top)
    used = facts["settings"]
    check("signal layers", used["MAX_ROUTING_LAYER"] == top and used["MIN_ROUTING_LAYER"] == "M2",
          f"({used['MIN_ROUTING_LAYER']}-{used['MAX_ROUTING_LAYER']}, limit {top})")
    high = [p[0] for p in facts["ports"] for layer, _ in p[3]
            if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(top)]
    check("pin layers", not high, f"(above {top}: {high[:4]})" if high else f"(up to {top})")
    supply = [layer for layer in facts["supply_layers"] if layer in LAYER_ORDER]
    over = [layer for layer in supply if LAYER_ORDER.index(layer) > LAYER_ORDER.index(supply_top)]
    check("supply layers", not over, f"({sorted(supply)}, limit {supply_top})")
    supply_pins = {layer for p in facts["ports"] if p[2] in ("POWER", "GROUND") for layer, _ in p[3]}
    check("supply pins", supply_pins == {used["SUPPLY_PIN_LAYER"]}, f"(on {sorted(supply_pins)})")

    # Scan: every plain flop swapped but the synchronizers' first stages, only
    # the reset synchronizers left out
    first_stage = values["SYNC_FIRST_STAGE"]
    plain = sum(1 for i in cells if re.match(r"DFF[HL]QN", i[1]) and not fnmatch.fnmatchcase(i[0], first_stage))
    scan = sum(1 for i in cells if re.match(r"SDF[HL]x", i[1]))
    reset = [i[0] for i in cells if i[1].startswith("DFFASRHQN")]
    strays = [name for name in reset if not re.search(r"(rst|flush)_sync\.", name)]
    check("flops swapped to scan", plain == 0 and scan > 0, f"({scan} scan flops, {plain} plain flops left)")
    check("asynchronous flops are reset synchronizers", not strays,
          f"({len(reset)} kept" + (f", strays {strays[:3]})" if strays else ")"))

    # Taps: every cell within reach of a tap along both of its wells
    taps = defaultdict(list)
    for instance in cells:
        if instance[2] == "tap":
            taps[round(instance[3][1] / ROW_HEIGHT)].append(centre(instance[3])[0])
    for row in taps.values():
        row.sort()

    def nearest(row, x):
        xs = taps.get(row, [])
        at = bisect.bisect_left(xs, x)
        return min((abs(xs[i] - x) for i in (at - 1, at) if 0 <= i < len(xs)), default=float("inf"))

    far = []
    for instance in cells:
        if instance[2] == "tap":
            continue
        row = round(instance[3][1] / ROW_HEIGHT)
        x = centre(instance[3])[0]
        own = nearest(row, x)
        if min(own, nearest(row - 1, x)) > TAP_REACH or min(own, nearest(row + 1, x)) > TAP_REACH:
            far.append(instance[0])
    check("taps within 30 um along both wells", not far and bool(taps),
          f"({len(far)} cells beyond, such as {far[:3]})" if far else f"({sum(map(len, taps.values()))} taps)")
    return cells, macros


def notch_box(facts):
    """The largest routing obstruction, which is the notch where there is one."""
    return max((box for _, box in facts["obstructions"]), key=area, default=None)


def plain_channels(facts, notch):
    return [b for b in facts["blockages"] if notch is None or not inside(b, notch)]


def plan_utilization(facts, taps=True):
    """Cells and macros over the core, less lanes, plain channels and notch; fill does not count."""
    kinds = ("cell", "tap") if taps else ("cell",)
    cells = sum(area(i[3]) for i in facts["instances"] if i[2] in kinds and not i[1].startswith("FILLER"))
    rams = sum(area(i[3]) for i in facts["instances"] if i[2] == "macro")
    lanes = sum(area(i[3]) for i in facts["instances"] if i[2] == "block")
    notch = notch_box(facts)
    free = (area(facts["core"]) - lanes - sum(area(b) for b in plain_channels(facts, notch))
            - (overlap(notch, facts["core"]) if notch else 0))
    return 100 * (cells + rams) / free


def start_utilization(start):
    """The target's measure: synthesized cells with their scan flops and the macros, before
    placement and any repair, without taps"""
    return plan_utilization(start, taps=False)


def utilization(check, values, facts, start):
    reached = start_utilization(start)
    target = settings.number(values, "CORE_UTILIZATION")
    detail = (f"({reached:.1f}% of the free core at the start ({start['stage']}), {plan_utilization(facts):.1f}% placed, "
              f"target {target:.0f}% to {target + 6:.0f}%")
    met = target <= reached <= target + 6
    # A miss that the open items list, with its figure, passes as open
    listed = not met and f"layout_figures.utilization.{facts['level']}" in pending_keys()
    check("utilization", met or listed, detail + (", listed as open)" if listed else ")"))


def pending_items(path=Path("signoff/pending")):
    """Open items by key (NAME:CHECK, NAME:CHECK:ITEM or a check's own), each with its text."""
    if not path.exists():
        return {}
    rows = (line.split(None, 1) for line in path.read_text().splitlines()
            if line.strip() and not line.lstrip().startswith("#"))
    return {row[0]: row[1] if len(row) > 1 else "" for row in rows}


def pending_keys(path=Path("signoff/pending")):
    """Keys of the open items."""
    return list(pending_items(path))


def check_lane(check, facts, values, cells, macros, start):
    core, die = facts["core"], facts["die"]
    utilization(check, values, facts, start)

    # Two columns of three counter macros, pins facing the logic column
    rams = sorted((m for m in macros if m[1] == "fakeram_256x128"), key=lambda m: (m[3][0], m[3][1]))
    columns = defaultdict(list)
    for ram in rams:
        columns[round(ram[3][0], 2)].append(ram)
    shape = sorted(len(c) for c in columns.values())
    check("counter macros in two columns of three", shape == [3, 3], f"({shape})")
    if len(columns) == 2:
        west, east = (columns[x] for x in sorted(columns))
        facing = all(m[4] == "MY" for m in west) and all(m[4] == "R0" for m in east)
        check("counter macro pins face the logic column", facing,
              f"(west {[m[4] for m in west]}, east {[m[4] for m in east]})")
    on_grid = all(abs(((m[3][1] - die[1]) / 0.048) - round((m[3][1] - die[1]) / 0.048)) < 1e-3 for m in rams)
    check("counter macros on the M4 pin tracks", on_grid)
    band_top = min(m[3][1] for m in rams) if rams else core[1]

    # Pin sides
    rules = {"south": ("srx_", "scan_", "test_mode"),
             "north": ("core_clk", "core_rst_n", "step_", "ring_", "rpt_"),
             "east": ("chain_in_",), "west": ("chain_out_",)}
    wrong = []
    for name, _, kind, shapes in facts["ports"]:
        if kind in ("POWER", "GROUND"):
            continue
        edge = side(shapes[0][1], die)
        expected = [e for e, prefixes in rules.items() if name.startswith(prefixes)]
        if expected != [edge] or (edge in ("east", "west") and shapes[0][1][3] > band_top):
            wrong.append(f"{name} on {edge}")
    check("pin sides", not wrong, f"({len(wrong)} wrong, such as {wrong[:4]})" if wrong else "")


def check_top(check, facts, values, cells, macros, start):
    core, die = facts["core"], facts["die"]
    lanes = sorted((m for m in macros if m[2] == "block"), key=lambda m: m[3][0])
    rams = [m for m in macros if m[2] == "macro"]

    # Notch: blocked on every layer, free of cells and pins, about 35% by 40%
    boxes = defaultdict(list)
    for layer, box in facts["obstructions"]:
        boxes[layer].append(box)
    notch = notch_box(facts)
    routing = [f"M{n}" for n in range(1, 10)] + [f"V{n}" for n in range(0, 10)]
    missing = [layer for layer in routing if not any(inside(notch, b) for b in boxes.get(layer, []))] if notch else routing
    check("notch blocked on every layer", not missing, f"(missing {missing})" if missing else f"({notch})")
    if notch:
        check("notch free of cells", not [c for c in cells if overlap(c[3], notch) > 1e-6])
        check("notch free of placement", any(inside(notch, b) for b in facts["blockages"]))
        width_share = (notch[2] - notch[0]) / (die[2] - die[0])
        height_share = (notch[3] - notch[1]) / (die[3] - die[1])
        check("notch size", abs(width_share - 0.35) < 0.03 and abs(height_share - 0.40) < 0.03,
              f"({100 * width_share:.0f}% of the width, {100 * height_share:.0f}% of the height)")

    # Lanes along the south edge in order, plain channels of at most 12 um
    names = [lane[0] for lane in lanes]
    check("lanes in order west to east", names == [f"u_lane{n}" for n in range(8)], f"({names})")
    strip = settings.number(values, "PORT_STRIP")
    check("lanes on the south edge", all(abs(lane[3][1] - core[1] - strip) < 1e-3 and lane[4] == "R0" for lane in lanes),
          f"({strip} um over the core's edge)")
    channels = [b[0] - a[2] for a, b in zip((l[3] for l in lanes), (l[3] for l in lanes[1:]))]
    check("lane channels at most 12 um", channels and max(channels) <= 12.0, f"({min(channels):.2f} to {max(channels):.2f} um)")
    plain = plain_channels(facts, notch)
    empty = not [c for c in cells for b in plain if overlap(c[3], b) > 1e-6]
    check("lane channels plain", len(plain) == len(channels) and empty, f"({len(plain)} blocked)")

    utilization(check, values, facts, start)

    # Ring macros and row buffers in facing pairs: each MY macro has an R0 partner to its east at the same height
    unpaired = []
    for ram in rams:
        if ram[4] != "MY":
            continue
        partner = [m for m in rams if m[4] == "R0" and abs(m[3][1] - ram[3][1]) < 1e-3
                   and 0 < m[3][0] - ram[3][2] <= settings.number(values, "RING_PIN_CHANNEL") + 1e-3]
        if len(partner) != 1:
            unpaired.append(ram[0])
    mirrored = sum(1 for m in rams if m[4] == "MY")
    check("macros in facing pairs", not unpaired and 2 * mirrored == len(rams),
          f"({mirrored} pairs" + (f", unpaired {unpaired[:3]})" if unpaired else ")"))
    # The row under the notch: eight east-half macros below the notch, over the east lanes
    under = [m for m in rams if m[1] == "fakeram7_256x256" and notch and m[3][3] <= notch[1]]
    east_end = max((m[3][2] for m in under), default=0)
    check("ring row under the notch", len(under) == 8 and all(m[0].startswith("u_ring_east") for m in under)
          and east_end > lanes[7][3][0], f"({len(under)} macros, from x {min((m[3][0] for m in under), default=0):.1f} "
          f"to {east_end:.1f} um)")

    # Pin sides
    wrong = []
    middle = (die[1] + die[3]) / 2
    for name, _, kind, shapes in facts["ports"]:
        if kind in ("POWER", "GROUND"):
            continue
        box = shapes[0][1]
        edge = side(box, die)
        lane = re.match(r"srx(\d)_", name)
        chain = index(name) if base(name) in ("scan_in", "scan_out") else None
        if lane or (chain is not None and chain < 32):
            number = int(lane.group(1)) if lane else chain // 4
            ok = edge == "south" and lanes[number][3][0] <= box[0] and box[2] <= lanes[number][3][2]
        elif name.startswith(("m_axis_", "s_axil_")) or name in ("core_rst_n", "cfg_rst_n", "srx_rst_n", "cfg_clk_out"):
            ok = edge == "west"
        elif name == "core_clk":
            ok = edge == "west" and abs(centre(box)[1] - middle) < 0.05 * (die[3] - die[1])
        else:
            ok = edge == "north" and (notch is None or box[2] <= notch[0])
        if not ok:
            wrong.append(f"{name} on {edge}")
    check("pin sides", not wrong, f"({len(wrong)} wrong, such as {wrong[:4]})" if wrong else "")


def check_timing(check, values, metrics):
    target = settings.number(values, "SETUP_TARGET_PS")
    check("setup slack at placement", metrics["wns_ps"] >= target,
          f"(WNS {metrics['wns_ps']:.1f} ps, target {target:.0f} ps)")


def main():
    level, path = sys.argv[1], sys.argv[2]
    start_path = sys.argv[3] if len(sys.argv) > 3 else Path(path).with_name("5_scan.facts.json")
    try:
        facts = json.load(open(path))
        start = json.load(open(start_path))
        metrics = json.load(open(Path(path).with_name(Path(path).name.replace(".facts.json", ".metrics.json"))))
        values = settings.read(level)
    except (OSError, ValueError) as error:
        print(f"check: cannot read the facts of {level}: {error}")
        sys.exit(2)
    if facts.get("level") != level or start.get("level") != level:
        print(f"check: {path} or {start_path} does not hold {level}")
        sys.exit(2)

    check = Check()
    print(f"check: {level} from {path}")
    cells, macros = check_common(check, level, facts, values)
    (check_lane if level == "swi_lane" else check_top)(check, facts, values, cells, macros, start)
    check_timing(check, values, metrics)
    print(f"{level}: {check.passed} passed, {check.failed} failed")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
