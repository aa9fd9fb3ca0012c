"""Settings of a level, read from its flow/LEVEL/settings.tcl."""

import re
from pathlib import Path

LINE = re.compile(r"^set\s+([A-Z][A-Z0-9_]*)\s+(\{[^{}]*\}|\S+)\s*$")


def read(level):
    """Return the settings as a dict of strings and lists; refuse any other line."""
    values = {}
    path = Path(__file__).parent / level / "settings.tcl"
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
