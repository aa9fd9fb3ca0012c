#!/usr/bin/env python3
"""One gate changed in a netlist copy"""

import re
import sys
from pathlib import Path

GATE = re.compile(r"^(\s*)AND2x(\d+)_ASAP7_75t_(R|L|SL)(\s+)(\S+)", re.M)


def main():
    source, target = sys.argv[1:3]
    text = Path(source).read_text()
    found = GATE.search(text)
    if not found:
        sys.exit(f"break_gate: no AND2 cell in {source}")
    indent, drive, vt, gap, name = found.groups()
    text = text[:found.start()] + f"{indent}OR2x{drive}_ASAP7_75t_{vt}{gap}{name}" + text[found.end():]
    Path(target).write_text(text)
    print(f"break_gate: {name} is an OR2x{drive} in {target}")


if __name__ == "__main__":
    main()
