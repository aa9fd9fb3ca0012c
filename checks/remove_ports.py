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
        use = rf"(?<![\w\\.]){name}(?:\s*\[\d+(?::\d+)?\])?(?![\w\[])"
        if not re.search(rf"^\s*output\b[^;]*\b{name}\s*;", body, re.M):
            raise SystemExit(f"remove_ports: {top} has no output {port}")
        body = re.sub(rf"^\s*output\b[^;]*\b{name}\s*;\n", "", body, flags=re.M)
        body = re.sub(rf"^\s*assign\s+{use}\s*=[^;]*;\n", "", body, flags=re.M)
        header_end = body.index(";")
        header = re.sub(rf",\s*{name}(?=[\s,)])|{name}\s*,\s*", "", body[:header_end], count=1)
        body = header + re.sub(rf"\(\s*{use}\s*\)", "()", body[header_end:])
    return text[:start.start()] + body + text[end:]


def main():
    source, target, top, *ports = sys.argv[1:]
    Path(target).write_text(remove(Path(source).read_text(), top, ports))
    print(f"remove_ports: {top} in {target} without {', '.join(ports)}")


if __name__ == "__main__":
    main()
