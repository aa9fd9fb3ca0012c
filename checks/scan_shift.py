#!/usr/bin/env python3
"""Scan shift through every chain"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import layout
import simulate
from verdict import Check

BITS = 96
PERIOD_NS = 10.0
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
INDEX = re.compile(r"^(\w+)\[(\d+)\]$")
INSTANCE = re.compile(r"^\s*\w+\s+\\?(\S+)\s*\((.*?)\);", re.M | re.S)


def chain_elements(chain):
    """Elements of a chain; a chain through a hardened block takes the block's own record."""
    if "block" not in chain:
        return chain["elements"], chain["flops"], chain["scan_out_inverted"]
    path = Path(chain["block_chains"])
    block = json.loads(path.read_text())
    inner = next(c for c in block["chains"] if c["index"] == chain["block_chain"])
    return inner["elements"], inner["flops"], inner["scan_out_inverted"]


def latency(elements):
    """Cycles from a bit driven a quarter period after a rising edge to its sample a quarter before one.

    Rising-edge flops take the bit at the next whole cycle, falling-edge flops at
    the next half cycle, and a lockup latch (open while its clock is low) passes
    it once the clock is low."""
    time = 0.25
    for element in elements:
        kind, edge = element["kind"], element["clock_edge"]
        if kind == "flop" and edge == "rise":
            time = math.floor(time) + 1.0
        elif kind == "flop" and edge == "fall":
            time = math.floor(time - 0.5) + 1.5
        elif kind == "lockup" and edge == "low":
            if time - math.floor(time) < 0.5:
                time = math.floor(time) + 0.5
        else:
            raise ValueError(f"element {element['instance']}: kind {kind} on edge {edge}")
    return math.ceil(time - 0.75)


def top_ports(netlists, top):
    for path in netlists:
        text = Path(path).read_text()
        start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
        if not start:
            continue
        body = text[start.start():text.index("endmodule", start.start())]
        ports = []
        for direction, high, low, names in PORT.findall(body):
            width = abs(int(high) - int(low)) + 1 if high else 1
            for name in names.split(","):
                ports.append((direction, name.strip(), width))
        return ports
    raise ValueError(f"no module {top} in {netlists}")


def bench(top, clock, ports, chains, drop_scan_en=None):
    """A shift bench for the chains, as SystemVerilog text; DROP_SCAN_EN lowers scan_en
    for one cycle from that cycle of the shift on."""
    lines = ["// Scan shift bench, written by checks/scan_shift.py", "", "`timescale 1ns/1ps", "",
             "module scan_shift_tb;", ""]
    held = {"test_mode": 1, "scan_en": 1}
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            value = held.get(name, 0)
            lines.append(f"  logic {vector}{name} = {value if width == 1 else chr(39) + '0'};")
        else:
            lines.append(f"  wire  {vector}{name};")
    count = len(chains)
    cycles = max(c["latency"] for c in chains) + BITS + 2
    drop = []
    if drop_scan_en is not None:
        drop = [f"      if (cycle == {drop_scan_en}) scan_en = 0;",
                f"      if (cycle == {drop_scan_en + 1}) scan_en = 1;"]
    lines += ["", f"  {top} dut (.*);", "",
              f"  localparam int CHAINS = {count};",
              f"  localparam int BITS = {BITS};",
              f"  localparam int CYCLES = {cycles};",
              f"  int port [CHAINS] = '{{{', '.join(str(c['port']) for c in chains)}}};",
              f"  int latency [CHAINS] = '{{{', '.join(str(c['latency']) for c in chains)}}};",
              f"  bit invert [CHAINS] = '{{{', '.join(str(int(c['inverted'])) for c in chains)}}};",
              "  bit driven [CHAINS][CYCLES];",
              "  int compared [CHAINS];",
              "  int wrong [CHAINS];",
              "  int unknown [CHAINS];",
              "  logic [31:0] lfsr [CHAINS];",
              "  bit shifting;",
              "  int edges;",
              "  int scan_en_low;",
              "",
              f"  always #{PERIOD_NS / 2} {clock} = ~{clock};",
              "",
              "  // Hold scan_en high at both edges of every shift cycle",
              f"  always @(posedge {clock} or negedge {clock}) begin",
              "    if (shifting) begin",
              "      edges++;",
              "      assert (scan_en === 1'b1)",
              "        else begin",
              "          scan_en_low++;",
              "          $error(\"scan_shift: scan_en is %b at a clock edge of the shift\", scan_en);",
              "        end",
              "    end",
              "  end",
              "",
              "  initial begin",
              "    $display(\"scan_shift: %0d chains, %0d cycles\", CHAINS, CYCLES);",
              "    foreach (lfsr[c]) lfsr[c] = 32'h1d872b41 ^ (port[c] * 32'h9e3779b9);",
              "    shifting = 1;",
              "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              f"      @(posedge {clock});",
              f"      #{PERIOD_NS / 4};",
              *drop,
              "      foreach (port[c]) begin",
              "        lfsr[c] = {lfsr[c][30:0], 1'b0} ^ (lfsr[c][31] ? 32'h04c11db7 : 32'h0);",
              "        driven[c][cycle] = lfsr[c][0];",
              "        scan_in[port[c]] = lfsr[c][0];",
              "      end",
              f"      #{PERIOD_NS / 2};",
              "      foreach (port[c]) begin",
              "        if (cycle >= latency[c] && cycle < latency[c] + BITS) begin",
              "          compared[c]++;",
              "          if ($isunknown(scan_out[port[c]]))",
              "            unknown[c]++;",
              "          else if (scan_out[port[c]] !== (driven[c][cycle - latency[c]] ^ invert[c]))",
              "            wrong[c]++;",
              "        end",
              "      end",
              "    end",
              "    shifting = 0;",
              "    $display(\"scan_shift: scan_en low at %0d of %0d clock edges\", scan_en_low, edges);",
              "    foreach (port[c])",
              "      $display(\"scan_shift: chain %0d: latency %0d, %0d bits compared, %0d wrong, %0d unknown\",",
              "               port[c], latency[c], compared[c], wrong[c], unknown[c]);",
              "    $display(\"SCAN_SHIFT DONE\");",
              "    $finish;",
              "  end",
              "",
              "endmodule"]
    return "\n".join(lines) + "\n"


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("netlists", nargs="+", help="netlists, or @LEVEL for the latest layout's")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--out", default=str(layout.BUILD / "checks/scan_shift"))
    parser.add_argument("--drop-scan-en", type=int, metavar="CYCLE",
                        help="lower scan_en for one cycle from CYCLE of the shift on, which the bench must refuse")
    return parser.parse_args()


def main():
    args = arguments()

    check = Check(args.name)
    out = Path(args.out) / args.name
    chains = []
    try:
        record = json.loads(Path(args.chains).read_text())
        if not record.get("chains"):
            check.stop("chain record", f"{args.chains} lists no chains")
        for chain in record["chains"]:
            elements, flops, inverted = chain_elements(chain)
            counted = sum(1 for e in elements if e["kind"] == "flop")
            parity = counted % 2 == 1
            check(f"chain{chain['index']}.record", counted == flops and parity == inverted and counted > 0,
                  f"({counted} flops listed, record says {flops}, output {'inverted' if inverted else 'true'})")
            port = INDEX.match(chain["scan_in"])
            chains.append({"port": int(port.group(2)), "latency": latency(elements), "inverted": parity,
                           "flops": counted})
        # Every element of the record must stand in the netlists with its scan input joined,
        # or record and netlists come from different layouts
        args.netlists = simulate.netlists(args.netlists)
        placed = {name: pins for path in args.netlists for name, pins in INSTANCE.findall(Path(path).read_text())}
        elements = [e for c in record["chains"] for e in chain_elements(c)[0]]
        absent = [e["instance"] for e in elements if e["instance"].replace("\\", "") not in placed]
        open_inputs = [e["instance"] for e in elements if e["instance"].replace("\\", "") in placed
                       and not re.search(rf"\.{e['pin']}\s*\(\s*[^\s)]", placed[e["instance"].replace("\\", "")])]
        check("record matches the netlist", not absent and not open_inputs,
              f"({len(absent)} of {len(elements)} elements absent, {len(open_inputs)} with an open scan input, "
              f"such as {(absent + open_inputs)[:3]})" if absent or open_inputs else f"({len(elements)} elements found)")
        ports = top_ports(args.netlists, args.top)
        names = {name for _, name, _ in ports}
        missing = {args.clock, "test_mode", "scan_en", "scan_in", "scan_out"} - names
        if missing:
            check.stop("ports", f"{args.top} lacks {sorted(missing)}")
        out.mkdir(parents=True, exist_ok=True)
        (out / "scan_shift_tb.sv").write_text(bench(args.top, args.clock, ports, chains, args.drop_scan_en))
        cells = simulate.kit_cell_models(out / "cells")
        file_list = simulate.write_list(out / "files.f", args.netlists + simulate.MEMORY_MODELS + cells
                                        + [out / "scan_shift_tb.sv"])
        check.progress(f"{len(chains)} chains of {sum(c['flops'] for c in chains)} flops from {args.chains}")
        code, log = simulate.run(check, file_list, "scan_shift_tb", out / "sim.log", "scan_shift:")
    except (OSError, ValueError, KeyError, StopIteration, RuntimeError) as error:
        check.stop("inputs", f"{type(error).__name__}: {error}")

    check("bench ran to its end", "SCAN_SHIFT DONE" in log and code == 0,
          f"(simulator exit {code}, log {out / 'sim.log'})")

    # Require scan_en high at every shift edge, which the lane's hold exception on its sensor capture flops needs
    held = re.search(r"^scan_shift: scan_en low at (\d+) of (\d+) clock edges", log, re.M)
    check("scan_en high through the shift", held is not None and held[1] == "0" and int(held[2]) > 0,
          f"(low at {held[1]} of {held[2]} clock edges)" if held else "(no count in the log)")
    results = {int(m[0]): tuple(map(int, m[1:])) for m in
               re.findall(r"^scan_shift: chain (\d+): latency (\d+), (\d+) bits compared, (\d+) wrong, (\d+) unknown",
                          log, re.M)}
    for chain in chains:
        found = results.get(chain["port"])
        ok = found is not None and found[1] == BITS and found[2] == 0 and found[3] == 0
        detail = (f"({chain['flops']} flops, latency {chain['latency']}, {found[2]} wrong and {found[3]} unknown "
                  f"of {found[1]} bits)" if found else "(no result in the log)")
        check(f"chain{chain['port']}.shift", ok, detail)
    check.finish()


if __name__ == "__main__":
    main()
