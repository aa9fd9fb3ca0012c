#!/usr/bin/env python3
"""Test of the scan shift check on a cut chain and a dropped scan enable"""

import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import scan_shift
import simulate
from verdict import Check


def cut_scan_input(text, instance):
    """Tie the SI pin of an instance to 0 in a Verilog netlist."""
    instance = instance.replace("\\", "")
    pattern = re.compile(r"(?:^|\s)(?:" + re.escape(instance) + r"|\\" + re.escape(instance) + r")\s+\(")
    found = pattern.search(text)
    if not found:
        raise SystemExit(f"scan_shift_test: no instance {instance} in the netlist")
    end = text.index(");", found.end())
    pin = re.compile(r"\.SI\s*\(\s*[^()]*?\s*\)")
    body = text[found.end():end]
    if not pin.search(body):
        raise SystemExit(f"scan_shift_test: {instance} has no SI connection")
    return text[:found.end()] + pin.sub(".SI(1'b0)", body, count=1) + text[end:]


def main():
    args = scan_shift.arguments()
    args.netlists = simulate.netlists(args.netlists)

    # Choose the middle flop of the longest chain that the netlist holds itself
    record = json.loads(Path(args.chains).read_text())
    own = [c for c in record["chains"] if "elements" in c]
    if not own:
        raise SystemExit(f"scan_shift_test: {args.chains} has no chain of its own to cut")
    chain = max(own, key=lambda c: (c["flops"], -c["index"]))
    flops = [e for e in chain["elements"] if e["kind"] == "flop"]
    victim = flops[len(flops) // 2]["instance"]
    print(f"{args.name}: cutting the scan input of {victim}, flop {len(flops) // 2} of chain {chain['index']}")

    out = Path(args.out) / args.name
    out.mkdir(parents=True, exist_ok=True)
    broken = out / f"cut_{Path(args.netlists[0]).name}"
    broken.write_text(cut_scan_input(Path(args.netlists[0]).read_text(), victim))

    options = ["--chains", args.chains, "--top", args.top, "--clock", args.clock, "--out", args.out]
    command = [sys.executable, "checks/scan_shift.py", args.name, str(broken), *args.netlists[1:], *options]
    run = subprocess.run(command, capture_output=True, text=True)
    print(run.stdout, end="")
    failed = set(re.findall(r": (chain\d+\.shift): FAILED", run.stdout))
    passed = set(re.findall(r": (chain\d+\.shift): ok", run.stdout))
    expected = {f"chain{chain['index']}.shift"}
    others = {f"chain{c['index']}.shift" for c in record["chains"]} - expected
    check = Check(f"{args.name}_test")
    check("the cut chain fails and no other", run.returncode == 1 and failed == expected and passed == others,
          f"(failed {sorted(failed)})")

    # Drop scan_en for one cycle in the middle of the shift of the whole netlist
    cycle = scan_shift.BITS // 2
    print(f"{args.name}: dropping scan_en at cycle {cycle} of the shift")
    name = f"{args.name}_scan_en"
    command = [sys.executable, "checks/scan_shift.py", name, *args.netlists, *options, "--drop-scan-en", str(cycle)]
    run = subprocess.run(command, capture_output=True, text=True)
    print(run.stdout, end="")
    refused = re.search(rf"^{name}: scan_en high through the shift: FAILED \(low at [1-9]", run.stdout, re.M)
    check("the dropped scan_en fails the bench's assertion", run.returncode == 1 and refused is not None)
    check.finish()


if __name__ == "__main__":
    main()
