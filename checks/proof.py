#!/usr/bin/env python3
"""Verdict of a proof"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from verdict import Check


def main():
    name, code_file, log = sys.argv[1:4]
    expected = int(sys.argv[4]) if len(sys.argv) > 4 else 0
    check = Check(name)
    try:
        code = int(Path(code_file).read_text().strip())
    except (OSError, ValueError) as error:
        check.stop("proof", f"(no exit code of the run: {error})")
    check("proof" if expected == 0 else f"proof ends with exit {expected}", code == expected,
          f"(exit {code}, log {log})")
    check.finish()


if __name__ == "__main__":
    main()
