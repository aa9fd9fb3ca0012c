#!/usr/bin/env python3
# Rorqual-SWI reference model runner

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from swi_model import (  # noqa: E402
    LANES, ROWS, ALL_LANES, ClearErr, ClearParity, CfgReset, CoreRelease, CoreReset, Row,
    Skew, SrxRelease, SrxReset, SwiModel, Timeout, WriteCtrl, WriteRoi, row_parity,
)


class StimulusError(ValueError):
    pass


def lane_row_pairs(text):
    pairs = set()
    for item in text.split(","):
        lane, row = item.split(":")
        pairs.add((int(lane, 0), int(row, 0)))
    return pairs


def lane_skews(text):
    return {lane: rows for lane, rows in lane_row_pairs(text)}


def plane_events(rng, length=ROWS, drop=(), extra=(), full=(), parity=(), skew=None):
    """Rows of one plane on every lane, interleaved as they would arrive."""
    skew = skew or {}
    data = rng.integers(0, 1 << 63, size=(LANES, length), dtype=np.int64).astype(object) * 2
    data += rng.integers(0, 2, size=(LANES, length)).astype(object)

    streams = []
    for lane in range(LANES):
        stream = []
        for index in range(length):
            if (lane, index) in drop:
                continue
            value = int(data[lane, index])
            bits = row_parity(value)
            if (lane, index) in parity:
                bits = (bits[0] ^ 1, bits[1])
            stream.append(Row(lane, value, index == 0, parity=bits, full=(lane, index) in full))
            if (lane, index) in extra:
                stream.append(Row(lane, int(rng.integers(0, 1 << 62)), False))
        streams.append(stream)

    events = []
    span = max(len(stream) + skew.get(lane, 0) for lane, stream in enumerate(streams))
    for time in range(span):
        for lane, stream in enumerate(streams):
            index = time - skew.get(lane, 0)
            if 0 <= index < len(stream):
                events.append(stream[index])
    return events


def parse_options(words):
    options = {}
    for word in words:
        key, _, value = word.partition("=")
        options[key] = value if value else True
    return options


def parse_stimulus(lines):
    events = []
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        command, arguments = words[0], words[1:]
        try:
            events.extend(parse_command(command, arguments))
        except (ValueError, KeyError, IndexError) as error:
            raise StimulusError(f"line {number}: {line.strip()!r}: {error}") from None
    return events


SIMPLE_COMMANDS = {
    "run": lambda arguments, options: WriteCtrl(int(arguments[0], 0)),
    "roi": lambda arguments, options: WriteRoi(int(arguments[0], 0)),
    "timeout": lambda arguments, options: Timeout(),
    "skew": lambda arguments, options: Skew(),
    "clear_err": lambda arguments, options: ClearErr(int(arguments[0], 0)),
    "clear_parity": lambda arguments, options: ClearParity(),
    "cfg_reset": lambda arguments, options: CfgReset(),
    "core_reset": lambda arguments, options: CoreReset(int(options.get("unsent", "0"), 0)),
    "core_release": lambda arguments, options: CoreRelease(),
    "srx_reset": lambda arguments, options: SrxReset(int(options.get("inflight", "0"), 0)),
    "srx_release": lambda arguments, options: SrxRelease(),
}


def parse_command(command, arguments):
    if command in SIMPLE_COMMANDS:
        return [SIMPLE_COMMANDS[command](arguments, parse_options(arguments))]
    if command == "row":
        lane, start, data = int(arguments[0], 0), int(arguments[1], 0), int(arguments[2], 16)
        options = parse_options(arguments[3:])
        parity = row_parity(data)
        if "parity" in options:
            parity = (int(options["parity"][0]), int(options["parity"][1]))
        return [Row(lane, data, bool(start), valid="invalid" not in options,
                    parity=parity, full="full" in options)]
    if command in ("plane", "planes"):
        count = int(arguments.pop(0), 0) if command == "planes" else 1
        options = parse_options(arguments)
        unknown = set(options) - {"seed", "length", "drop", "extra", "full", "parity", "skew"}
        if unknown:
            raise KeyError(f"unknown option {sorted(unknown)}")
        rng = np.random.default_rng(int(options.get("seed", "1"), 0))
        faults = {key: lane_row_pairs(options[key]) for key in ("drop", "extra", "full", "parity")
                  if key in options}
        events = []
        for _ in range(count):
            events += plane_events(rng, length=int(options.get("length", str(ROWS)), 0),
                                   skew=lane_skews(options["skew"]) if "skew" in options else None,
                                   **faults)
        return events
    raise KeyError(f"unknown command {command!r}")


def format_event(event):
    """One stimulus line per event, in the same language that is parsed."""
    name = type(event).__name__
    if name == "Row":
        text = f"row {event.lane} {int(event.start)} {event.data:016x} parity={event.parity[0]}{event.parity[1]}"
        text += " full" if event.full else ""
        return text + ("" if event.valid else " invalid")
    return {
        "WriteCtrl": lambda e: f"run {e.run}",
        "WriteRoi": lambda e: f"roi 0x{e.lanes:02x}",
        "Timeout": lambda e: "timeout",
        "Skew": lambda e: "skew",
        "ClearErr": lambda e: f"clear_err 0x{e.mask:05x}",
        "ClearParity": lambda e: "clear_parity",
        "CfgReset": lambda e: "cfg_reset",
        "CoreReset": lambda e: f"core_reset unsent={e.unsent_rows}",
        "CoreRelease": lambda e: "core_release",
        "SrxReset": lambda e: f"srx_reset inflight={e.inflight_steps}",
        "SrxRelease": lambda e: "srx_release",
    }[name](event)


def write_beats(outputs, path):
    with open(path, "w") as handle:
        for output in outputs:
            beats = output.beats()
            for index, beat in enumerate(beats):
                last = int(index == len(beats) - 1)
                handle.write(f"{last} {output.tuser():04x} {beat:064x}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the Rorqual-SWI reference model on a stimulus.")
    parser.add_argument("stimulus", type=Path)
    parser.add_argument("--beats", type=Path, help="expected AXI4-Stream beats: TLAST TUSER TDATA")
    parser.add_argument("--rows", type=Path, help="expanded stimulus, one event a line")
    parser.add_argument("--fifo-depth", type=int, default=32)
    args = parser.parse_args(argv)

    try:
        events = parse_stimulus(args.stimulus.read_text().splitlines())
    except StimulusError as error:
        print(f"error: {args.stimulus}: {error}", file=sys.stderr)
        return 2
    print(f"stimulus: {len(events)} events from {args.stimulus}")

    model = SwiModel(fifo_depth=args.fifo_depth)
    model.run(events)
    print(f"model: {model.step_count} steps, {len(model.outputs)} output rows, "
          f"windows restarted at planes {model.restarts}")

    if args.rows:
        args.rows.write_text("".join(format_event(event) + "\n" for event in events))
        print(f"wrote {args.rows}")
    if args.beats:
        write_beats(model.outputs, args.beats)
        print(f"wrote {args.beats}")

    for name, value in model.registers().items():
        print(f"{name:13s} 0x{value:08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
