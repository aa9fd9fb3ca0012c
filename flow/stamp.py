#!/usr/bin/env python3
"""Hash stamp of a step's inputs."""

import hashlib
import os
import sys
from pathlib import Path


def key(name, build):
    """The name as the stamp counts it: inside the build folder, relative to it."""
    if build and Path(name).is_relative_to(build):
        return "BUILD/" + Path(name).relative_to(build).as_posix()
    return name


def main():
    stamp = Path(sys.argv[1])
    build = os.environ.get("FLOW_BUILD")
    digest = hashlib.sha256()
    for name in sorted(set(sys.argv[2:])):
        digest.update(key(name, build).encode() + b"\0")
        with open(name, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                digest.update(block)
    text = digest.hexdigest() + "\n"

    # Rewrite the stamp only when the inputs changed, so that its date moves with them
    if not stamp.exists() or stamp.read_text() != text:
        stamp.write_text(text)


if __name__ == "__main__":
    main()
