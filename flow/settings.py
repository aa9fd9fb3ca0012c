"""Settings of a level, read from flow/settings.tcl and flow/LEVEL/settings.tcl."""

import re
from pathlib import Path

LINE = re.compile(r"^set\s+([A-Z][A-Z0-9_]*)\s+(\{[^{}]*\}|\S+)\s*$")


def read(level):
    """Return the settings of both levels and the level's own, as strings and lists; refuse any other line."""
    values = {}
    folder = Path(__file__).parent
    for path in (folder / "settings.tcl", folder / level / "settings.tcl"):
        values.update(read_file(path))
    return values


def read_file(path):
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = LINE.match(text)
        if not match:
            raise SystemExit(f"{path}:{number}: unparsed setting: {text}")
        name, value = match.groups()
        values[name] = value[1:-1].split() if value.startswith("{") else value
    return values


def number(values, name):
    return float(values[name])
