#!/usr/bin/env python3
"""Small copy of a layout picture for the documents, under 300 KB."""

import struct
import subprocess
import sys
import zlib
from pathlib import Path

LIMIT = 300 * 1000


def add_text(path, key, text):
    """Add a tEXt chunk ahead of IEND, so the picture names its generator."""
    data = path.read_bytes()
    body = key.encode("latin-1") + b"\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    end = data.rindex(b"IEND") - 4
    path.write_bytes(data[:end] + chunk + data[end:])


def main():
    source, target = sys.argv[1], Path(sys.argv[2])
    for width in (1200, 900, 700, 500):
        subprocess.run(["convert", source, "-resize", f"{width}x{width}>", "-strip",
                        "-colors", "128", f"PNG8:{target}"], check=True)
        if target.stat().st_size < LIMIT:
            add_text(target, "Software", f"flow/picture.tcl and flow/thumbnail.py, from {source}")
            print(f"{target}: {target.stat().st_size // 1000} KB at {width} px")
            return
    sys.exit(f"{target}: still over {LIMIT // 1000} KB")


if __name__ == "__main__":
    main()
