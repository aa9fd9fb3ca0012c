#!/usr/bin/env python3
"""Netlist copy without some outputs"""

import re
import sys
from pathlib import Path


def remove(text, top, ports):
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise SystemExit(f"remove_ports: no module {top}")
    end = text.index("endmodule", start.start())
    body = text[start.start():end]
    for port in ports:
        name = re.escape(port)
        if not re.search(rf"^\s*output\b[^;]*\b{name}\s*;", body, re.M):
            raise SystemExit(f"remove_ports: {top} has no output {port}")
        body = re.sub(rf"^\s*output\b[^;]*\b{name}\s*;\n", "", body, flags=re.M)
        header_end = body.index(";") + 1
        header = re.sub(rf",\s*{name}(?=[\s,)])|{name}\s*,\s*", "", body[:header_end], count=1)

        # Each bit that drove the port drives a wire of its own instead
        opens = {}

        def open_wire(found):
            bit = found.group(1)
            wire = f"{port}_open" + (f"_{bit}" if bit else "")
            opens[wire] = True
            return wire

        rest = re.sub(rf"(?<![\w\\.]){name}(?:\s*\[(\d+)\])?(?![\w\[])", open_wire, body[header_end:])
        body = header + "".join(f"\n  wire {wire};" for wire in opens) + rest
    return text[:start.start()] + body + text[end:]


def main():
    source, target, top, *ports = sys.argv[1:]
    Path(target).write_text(remove(Path(source).read_text(), top, ports))
    print(f"remove_ports: {top} in {target} without {', '.join(ports)}")


if __name__ == "__main__":
    main()
