#!/usr/bin/env python3
"""Pin plan of a level: a layer and a place on the die edge for every port."""

import json
import re
import sys

import settings

TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}


def bits(ports, base, width=None):
    """Ports of a bus in bit order, or the scalar port of that name."""
    found = [p for p in ports if p == base or re.fullmatch(re.escape(base) + r"\[\d+\]", p)]
    found.sort(key=lambda p: int(p[p.index("[") + 1:-1]) if "[" in p else -1)
    if width is not None and len(found) != width:
        raise SystemExit(f"{base}: expected {width} bits, found {len(found)}")
    return found


def spread(names, low, high, layer, pitch_tracks):
    """Place names evenly over [low, high] on the tracks of the layer."""
    offset, pitch = TRACKS[layer]
    step = (high - low) / len(names)
    if step < pitch_tracks * pitch:
        raise SystemExit(f"{len(names)} pins do not fit in {high - low:.1f} um on {layer}")
    places = []
    for index, name in enumerate(names):
        track = round((low + (index + 0.5) * step - offset) / pitch)
        places.append((name, offset + track * pitch))
    return places


def lane_plan(values, facts, ports):
    die = facts["die"]
    core = facts["core"]
    macros = [i for i in facts["instances"] if i[2] == "macro"]
    band_top = min(box[1] for _, _, _, box, _, _ in macros) - settings.number(values, "MACRO_HALO")
    horizontal, vertical = values["IO_PLACER_H"], values["IO_PLACER_V"]
    gap = int(values["PIN_PITCH_TRACKS"])

    # North: the ring bits of each pixel together, west half and east half
    # around the clock, reset, step command and reports
    def ring(pixels):
        order = []
        for pixel in pixels:
            order += [f"ring_leave4[{pixel}]", f"ring_leave8[{pixel}]", f"ring_leave16[{pixel}]", f"ring_new[{pixel}]"]
        return order

    control = (bits(ports, "step_valid") + bits(ports, "step_drop") + bits(ports, "step_row", 8)
               + bits(ports, "step_first") + bits(ports, "step_out") + bits(ports, "core_rst_n")
               + bits(ports, "core_clk")
               + [p for name in ("rpt_rows", "rpt_rd", "rpt_start", "rpt_lost", "rpt_flush",
                                 "rpt_overflow", "rpt_length", "rpt_parity") for p in bits(ports, name)])
    north = ring(range(32)) + control + ring(range(32, 64))

    # South: the sensor lane around its clock, with the test ports at the ends
    south = (bits(ports, "srx_rst_n") + bits(ports, "test_mode") + bits(ports, "scan_en")
             + bits(ports, "scan_in", 4) + bits(ports, "srx_data", 32)[:16] + bits(ports, "srx_ctl", 2)[:1]
             + bits(ports, "srx_clk") + bits(ports, "srx_ctl", 2)[1:] + bits(ports, "srx_data", 32)[16:]
             + bits(ports, "scan_out", 4))

    # East and west: the output chain in the south band, bit for bit at the same height
    east = bits(ports, "chain_in_data", 256) + bits(ports, "chain_in_valid")
    west = bits(ports, "chain_out_data", 256) + bits(ports, "chain_out_valid")

    plan = []
    for name, x in spread(north, core[0] + 1, core[2] - 1, vertical, gap):
        plan.append((name, vertical, x, die[3]))
    for name, x in spread(south, core[0] + 1, core[2] - 1, vertical, gap):
        plan.append((name, vertical, x, die[1]))
    for name, y in spread(east, core[1] + 1, band_top, horizontal, gap):
        plan.append((name, horizontal, die[2], y))
    for name, y in spread(west, core[1] + 1, band_top, horizontal, gap):
        plan.append((name, horizontal, die[0], y))
    return plan


def top_plan(values, facts, ports):
    die = facts["die"]
    core = facts["core"]
    lanes = sorted((i for i in facts["instances"] if i[2] == "block"), key=lambda i: i[3][0])
    lane_top = max(i[3][3] for i in lanes)
    notch_x = min(box[0] for layer, box in facts["obstructions"])
    horizontal, vertical = values["IO_PLACER_H"], values["IO_PLACER_V"]
    gap = int(values["PIN_PITCH_TRACKS"])
    plan = []

    # South: each lane's sensor pins and scan chains under it, in lane order
    for lane, (name, _, _, box, _, _) in enumerate(lanes):
        south = (bits(ports, "scan_in", 40)[4 * lane:4 * lane + 4]
                 + bits(ports, f"srx{lane}_data", 32)[:16] + bits(ports, f"srx{lane}_ctl", 2)[:1]
                 + bits(ports, f"srx{lane}_clk") + bits(ports, f"srx{lane}_ctl", 2)[1:]
                 + bits(ports, f"srx{lane}_data", 32)[16:]
                 + bits(ports, "scan_out", 40)[4 * lane:4 * lane + 4])
        for port, x in spread(south, box[0] + 1, box[2] - 1, vertical, gap):
            plan.append((port, vertical, x, die[1]))

    # West, above the lanes: clock at mid-west with the core and sensor resets
    # below it, the AXI4-Stream ports packed above it by the gather's row
    # buffers, so that the outgoing words stay short, then the AXI4-Lite ports
    # with their forwarded clock and reset, so that the CFG_CLK domain stays
    # together
    middle = (die[1] + die[3]) / 2
    below = bits(ports, "srx_rst_n") + bits(ports, "core_rst_n")
    for port, y in spread(below, lane_top + 2, middle - 2, horizontal, gap):
        plan.append((port, horizontal, die[0], y))
    plan.append(("core_clk", horizontal, die[0], spread(["core_clk"], middle - 1, middle + 1, horizontal, 1)[0][1]))
    # TREADY enables every output data register, so it enters in the middle of the data pins
    data = bits(ports, "m_axis_tdata", 256)
    stream = (data[:128] + bits(ports, "m_axis_tready") + data[128:] + bits(ports, "m_axis_tvalid")
              + bits(ports, "m_axis_tlast") + bits(ports, "m_axis_tuser", 16))
    stream_top = middle + 2 + len(stream) * settings.number(values, "STREAM_PIN_PITCH")
    for port, y in spread(stream, middle + 2, stream_top, horizontal, gap):
        plan.append((port, horizontal, die[0], y))
    lite = (bits(ports, "cfg_clk_out") + bits(ports, "cfg_rst_n")
            + sorted((p for p in ports if p.startswith("s_axil_")), key=lambda p: (p.split("[")[0], len(p), p)))
    for port, y in spread(lite, stream_top + 2, core[3] - 1, horizontal, gap):
        plan.append((port, horizontal, die[0], y))

    # North, west of the notch: scan clock, test controls and the top's own chains
    north = (bits(ports, "test_mode") + bits(ports, "scan_en") + bits(ports, "scan_in", 40)[32:]
             + bits(ports, "scan_clk") + bits(ports, "scan_out", 40)[32:])
    for port, x in spread(north, core[0] + 1, notch_x - 1, vertical, gap):
        plan.append((port, vertical, x, die[3]))
    return plan


PLANS = {"swi_lane": lane_plan, "rorqual_swi": top_plan}


def main():
    level, facts_path = sys.argv[1], sys.argv[2]
    values = settings.read(level)
    facts = json.load(open(facts_path))
    ports = [p[0] for p in facts["ports"] if p[2] not in ("POWER", "GROUND")]
    plan = PLANS[level](values, facts, ports)

    # Every port once, and nothing else
    names = [name for name, *_ in plan]
    missing = sorted(set(ports) - set(names))
    doubled = sorted({n for n in names if names.count(n) > 1})
    if missing or doubled or len(names) != len(ports):
        raise SystemExit(f"pin plan: missing {missing[:8]}, doubled {doubled[:8]}")
    for name, layer, x, y in plan:
        print(f"{name} {layer} {x:.3f} {y:.3f}")


if __name__ == "__main__":
    main()
