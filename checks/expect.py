#!/usr/bin/env python3
"""Expected failure of a check"""

import argparse
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from verdict import Check


def main():
    split = sys.argv.index("--") if "--" in sys.argv else len(sys.argv)
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--says", action="append", default=[])
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        sys.exit("expect: give the command after --")

    check = Check(args.name)
    check.progress(" ".join(command))
    run = subprocess.run(command, capture_output=True, text=True)
    print(run.stdout, end="")
    check("fails", run.returncode == 1, f"(exit {run.returncode})")
    for text in args.says:
        check(f"says '{text}'", text in run.stdout)
    check.finish()


if __name__ == "__main__":
    main()
