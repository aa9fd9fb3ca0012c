#!/usr/bin/env python3
"""Small copy of a layout picture for the documents, under 300 KB."""

import struct
import subprocess
import sys
import zlib
from pathlib import Path

LIMIT = 300 * 1000
TRUNK = "#ea2425"


def add_text(path, key, text):
    """Add a tEXt chunk ahead of IEND, so the picture names its generator."""
    data = path.read_bytes()
    body = key.encode("latin-1") + b"\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    end = data.rindex(b"IEND") - 4
    path.write_bytes(data[:end] + chunk + data[end:])


def widen(size, width):
    """Arguments that paint the trunk's red lines about 5 pixels wide at the reduced width.
    The viewer draws a highlighted net one pixel wide, which a reduction would blur away."""
    radius = max(1, round(2.5 * max(size) / width))
    mask = ["-clone", "0", "-alpha", "off", "-fx", "r - max(g, b) > 0.2", "-morphology", "Dilate", f"Disk:{radius}"]
    paint = ["-clone", "0", "-fill", TRUNK, "-colorize", "100"]
    lines = ["-clone", "2", "-clone", "1", "-alpha", "off", "-compose", "copy-opacity", "-composite"]
    return ["(", *mask, ")", "(", *paint, ")", "(", *lines, ")", "-delete", "1,2", "-compose", "over", "-composite"]


def main():
    source, target = sys.argv[1], Path(sys.argv[2])
    size = [int(value) for value in subprocess.run(["identify", "-format", "%w %h", source], check=True,
                                                   capture_output=True, text=True).stdout.split()]
    for width in (1200, 900, 700, 500):
        subprocess.run(["convert", source, *widen(size, width), "-resize", f"{width}x{width}>", "-strip",
                        "-colors", "128", f"PNG8:{target}"], check=True, stdout=subprocess.DEVNULL)
        if target.stat().st_size < LIMIT:
            add_text(target, "Software", f"flow/picture.tcl and flow/thumbnail.py, from {source}")
            print(f"{target}: {target.stat().st_size // 1000} KB at {width} px")
            return
    sys.exit(f"{target}: still over {LIMIT // 1000} KB")


if __name__ == "__main__":
    main()
