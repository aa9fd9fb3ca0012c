"""Items and verdict of a check"""

import fnmatch
import sys
from pathlib import Path

# The sign-off command takes one list of open items, in either place
LISTS = [Path("signoff/pending"), Path("tb/pending")]


def pending_list():
    found = [path for path in LISTS if path.exists()]
    return found[0] if found else LISTS[0]


def pending_rows(name, path=None):
    """Rows of the project's own checks: KEY REASON, KEY being NAME or NAME.ITEM (glob)."""
    rows = {}
    path = path or pending_list()
    if not path.exists():
        return rows
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key, _, reason = text.partition(" ")
        if ":" in key:
            continue
        if key == name or key.startswith(name + "."):
            rows[key] = reason.strip()
    return rows


def covering_rows(name, item, rows):
    """The pending rows of check NAME that list ITEM: the check's own name, or NAME.ITEM (glob)."""
    return [key for key in rows if key == name or fnmatch.fnmatchcase(f"{name}.{item}", key)]


class Check:
    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = []

    def __call__(self, item, ok, detail=""):
        """Record one item by its key and print it."""
        if ok:
            self.passed += 1
        else:
            self.failed.append(item)
        print(f"{self.name}: {item}: {'ok' if ok else 'FAILED'} {detail}".rstrip(), flush=True)
        return ok

    def progress(self, text):
        print(f"{self.name}: {text}", flush=True)

    def stop(self, item, detail):
        """End at once on an input that is missing or can't be read."""
        self(item, False, detail)
        self.finish()

    def finish(self):
        """Print the tally and the verdict, then exit: 0 on PASS or OPEN, 1 on FAIL."""
        rows = pending_rows(self.name)

        def cover(item):
            return covering_rows(self.name, item, rows)

        open_items = [item for item in self.failed if cover(item)]
        missed = [item for item in self.failed if not cover(item)]
        used = {key for item in open_items for key in cover(item)}
        stale = sorted(set(rows) - used)
        for key in stale:
            print(f"{self.name}: pending row {key} covers nothing that fails: remove it from {pending_list()}")
        for item in open_items:
            print(f"{self.name}: {item} is open: {rows[cover(item)[0]]}")

        print(f"{self.name}: {self.passed} passed, {len(self.failed)} failed")
        if missed or stale:
            print(f"{self.name}: FAIL")
            sys.exit(1)
        if open_items:
            print(f"{self.name}: OPEN ({len(open_items)} items in {pending_list()})")
            sys.exit(0)
        print(f"{self.name}: PASS")
        sys.exit(0)
