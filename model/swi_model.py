# Rorqual-SWI reference model

from collections import deque
from dataclasses import dataclass, field
from typing import Optional

import numpy as np

# Sizes, as in swi_pkg
LANES = 8
ROWS = 256
SLOTS = 16
LANE_PIXELS = 64
FIFO_DEPTH = 32
WINDOWS = (4, 8, 16)
COUNT_BITS = 12
COUNT_FIELDS = ((0, 3), (3, 4), (7, 5))  # (low bit, width) of count4, count8, count16
BEAT_BITS = 256
BEATS_PER_LANE = LANE_PIXELS * COUNT_BITS // BEAT_BITS
ALL_LANES = (1 << LANES) - 1
PARITY_MAX = 0xFFFF
STALL_MAX = 0xFFFFFFFF

# ERR register fields
ERR_ALIGN = 1 << 16
ERR_SKEW = 1 << 17

IDLE, ALIGN, RUN = "IDLE", "ALIGN", "RUN"


def out_phase(q):
    """Row phase f(q) that is sent after a step of window offset q."""
    return 2 * q if q < 8 else 31 - 2 * q


def row_parity(data):
    """Even parity bits of the two 32-bit halves of a row."""
    low = bin(data & 0xFFFFFFFF).count("1") & 1
    high = bin(data >> 32).count("1") & 1
    return low, high


def row_bits(data):
    raw = np.frombuffer(data.to_bytes(LANE_PIXELS // 8, "little"), dtype=np.uint8)
    return np.unpackbits(raw, bitorder="little").astype(np.int16)


def pack_word(counts):
    """Counter word of one lane row from a (64, 3) array of counts."""
    values = np.zeros(LANE_PIXELS, dtype=np.int64)
    for index, (low, width) in enumerate(COUNT_FIELDS):
        field = counts[:, index].astype(np.int64)
        if field.min() < 0 or field.max() >= 1 << width:
            raise ValueError(f"count field {index} out of range: {field.min()} to {field.max()}")
        values |= field << low
    word = 0
    for pixel, value in enumerate(values.tolist()):
        word |= value << (COUNT_BITS * pixel)
    return word


def unpack_word(word):
    counts = np.zeros((LANE_PIXELS, 3), dtype=np.int16)
    for pixel in range(LANE_PIXELS):
        for index, (low, width) in enumerate(COUNT_FIELDS):
            counts[pixel, index] = (word >> (COUNT_BITS * pixel + low)) & ((1 << width) - 1)
    return counts


# Stimulus events

@dataclass
class Row:
    lane: int
    data: int
    start: bool = False
    valid: bool = True
    parity: Optional[tuple] = None  # (low, high); None sends correct parity
    full: bool = False  # the row meets a full FIFO


@dataclass
class CoreReset:
    unsent_rows: int = 0  # output rows still inside the block, lost with it


@dataclass
class CoreRelease:
    pass


@dataclass
class SrxReset:
    inflight_steps: int = 0  # steps still in the pipeline when the flush is seen


@dataclass
class SrxRelease:
    pass


@dataclass
class CfgReset:
    pass


@dataclass
class WriteCtrl:
    run: int


@dataclass
class WriteRoi:
    lanes: int


@dataclass
class Timeout:
    """The sequencer in RUN has waited 4096 cycles for a row."""


@dataclass
class Skew:
    """The sequencer waited for a row in one active lane while another's FIFO was full."""


@dataclass
class ClearErr:
    mask: int


@dataclass
class ClearParity:
    pass


@dataclass
class Stall:
    """CORE_CLK edges with TVALID high and TREADY low."""
    edges: int


@dataclass
class ClearStall:
    pass


# Results

@dataclass
class OutputRow:
    row: int
    plane: int
    complete: tuple  # (count4, count8, count16)
    lanes: tuple
    words: list

    def tuser(self):
        flags = sum(int(flag) << index for index, flag in enumerate(self.complete))
        return self.row | (flags << 8) | ((self.plane % 32) << 11)

    def beats(self):
        result = []
        for word in self.words:
            for beat in range(BEATS_PER_LANE):
                result.append((word >> (BEAT_BITS * beat)) & ((1 << BEAT_BITS) - 1))
        return result


@dataclass
class Entry:
    bits: np.ndarray
    start: bool
    lost: bool


@dataclass
class Lane:
    fifo: deque = field(default_factory=deque)
    in_reset: bool = False
    dropping: bool = True
    lost_pending: bool = True
    rows_in_plane: int = 0


class SwiModel:
    def __init__(self, fifo_depth=FIFO_DEPTH):
        self.fifo_depth = fifo_depth
        self.lanes = [Lane() for _ in range(LANES)]
        self.counters = np.zeros((LANES, ROWS, LANE_PIXELS, 3), dtype=np.int16)
        self.ring = np.zeros((SLOTS, ROWS, LANES, LANE_PIXELS), dtype=np.int16)
        self.outputs = []
        self.restarts = []  # plane sequence numbers at which the windows restarted
        self.core_in_reset = False
        self.ctrl_run = 0
        self.roi_lanes = ALL_LANES
        self._reset_core_state()
        self._take_control()

    # Register view

    def registers(self):
        status = (self.taken_run
                  | (self.state == ALIGN) << 1
                  | (self.state == RUN and self.n >= SLOTS - 1) << 2
                  | self.taken_roi << 8)
        err = self.err_overflow | self.err_length << 8 | self.err_other
        return {
            "CTRL": self.ctrl_run,
            "ROI_LANES": self.roi_lanes,
            "STATUS": status,
            "ERR": err,
            "PARITY_COUNT": self.parity_count,
            "STEP_COUNT": self.step_count & 0xFFFFFFFF,
            "ROW_COUNT": self.row_count & 0xFFFFFFFF,
            "STALL_COUNT": self.stall_count,
        }

    # Event dispatch

    def run(self, events):
        for event in events:
            self.apply(event)
        return self

    def apply(self, event):
        handler = {
            Row: self._receive,
            CoreReset: self._core_reset,
            CoreRelease: self._core_release,
            SrxReset: self._srx_reset,
            SrxRelease: self._srx_release,
            CfgReset: self._cfg_reset,
            WriteCtrl: self._write_ctrl,
            WriteRoi: self._write_roi,
            Timeout: self._timeout,
            Skew: self._skew,
            ClearErr: self._clear_err,
            ClearParity: self._clear_parity,
            Stall: self._stall,
            ClearStall: self._clear_stall,
        }[type(event)]
        handler(event)
        self._advance()

    # Core domain state

    def _reset_core_state(self):
        self.state = IDLE
        self.taken_run = 0
        self.taken_roi = ALL_LANES
        self.plane = -1
        self.n = 0
        self.row = 0
        self.err_overflow = 0
        self.err_length = 0
        self.err_other = 0
        self.parity_count = 0
        self.step_count = 0
        self.row_count = 0
        self.stall_count = 0
        self.recent_steps = deque(maxlen=4)

    def _active(self):
        return [k for k in range(LANES) if self.taken_roi >> k & 1]

    def _change_pending(self):
        return (self.ctrl_run, self.roi_lanes) != (self.taken_run, self.taken_roi)

    def _take_control(self):
        self.taken_run, self.taken_roi = self.ctrl_run, self.roi_lanes
        self.state = ALIGN if self.taken_run and self.taken_roi else IDLE

    # Sensor side of a lane

    def _receive(self, event):
        lane = self.lanes[event.lane]
        if not event.valid or lane.in_reset or self.core_in_reset:
            return

        parity = event.parity if event.parity is not None else row_parity(event.data)
        if parity != row_parity(event.data):
            self.parity_count = min(self.parity_count + 1, PARITY_MAX)

        bit = 1 << event.lane
        if event.start:
            if not lane.dropping and lane.rows_in_plane < ROWS:
                self.err_length |= bit
                lane.lost_pending = True
            lane.rows_in_plane = 1
            lane.dropping = False
        elif lane.dropping:
            return
        elif lane.rows_in_plane >= ROWS:
            self.err_length |= bit
            self._mark_bad(lane)
            return
        else:
            lane.rows_in_plane += 1

        if event.full or len(lane.fifo) >= self.fifo_depth:
            self.err_overflow |= bit
            self._mark_bad(lane)
            return

        lane.fifo.append(Entry(row_bits(event.data), event.start, event.start and lane.lost_pending))
        if event.start:
            lane.lost_pending = False

    @staticmethod
    def _mark_bad(lane):
        lane.dropping = True
        lane.lost_pending = True

    # Sequencer

    def _advance(self):
        if self.core_in_reset:
            return
        while True:
            active = self._active()
            for k in range(LANES):
                if self.state == IDLE or k not in active:
                    self.lanes[k].fifo.clear()
            if self.state == IDLE:
                return

            fifos = [self.lanes[k].fifo for k in active]
            if self.state == ALIGN:
                if self._change_pending():
                    self._take_control()
                    continue
                if not self._align(fifos):
                    return
                continue

            if any(not f for f in fifos):
                if any(len(f) >= self.fifo_depth for f in fifos):
                    self.err_other |= ERR_SKEW
                return
            heads = [f[0] for f in fifos]
            starts = {h.start for h in heads}
            if len(starts) > 1:
                self.err_other |= ERR_ALIGN
                self.state = ALIGN
                continue
            if heads[0].start:
                if self._change_pending():
                    self._take_control()
                    continue
                self._begin_plane(restart=any(h.lost for h in heads))
            elif self.row == ROWS - 1:
                self.err_other |= ERR_ALIGN
                self.state = ALIGN
                continue
            else:
                self.row += 1
            self._step(active)

    def _align(self, fifos):
        """Drop to a common plane start; return True when something moved."""
        for f in fifos:
            while f and not f[0].start:
                f.popleft()
        if all(f for f in fifos):
            self.state = RUN
            self._begin_plane(restart=True)
            self._step(self._active())
            return True

        # Drop a held start from a full FIFO so that the lane realigns on
        # its next plane; a step is always preferred when one can issue.
        moved = False
        for f in fifos:
            if len(f) >= self.fifo_depth:
                f.popleft()
                moved = True
        return moved

    def _begin_plane(self, restart):
        self.plane += 1
        self.row = 0
        if restart:
            self.n = 0
            self.restarts.append(self.plane)
        else:
            self.n += 1

    def _step(self, active):
        plane, row, n = self.plane, self.row, self.n
        for k in active:
            bits = self.lanes[k].fifo.popleft().bits
            counts = np.zeros((LANE_PIXELS, 3), dtype=np.int16) if n == 0 else self.counters[k, row].copy()
            for index, window in enumerate(WINDOWS):
                leaving = self.ring[(plane - window) % SLOTS, row, k] if n >= window else 0
                counts[:, index] += bits - leaving
            self.counters[k, row] = counts
            self.ring[plane % SLOTS, row, k] = bits
        self.step_count += 1

        output_index = None
        if out_phase(n % SLOTS) == row % SLOTS:
            complete = tuple(n + 1 >= window for window in WINDOWS)
            words = [pack_word(self.counters[k, row]) for k in active]
            self.outputs.append(OutputRow(row, plane, complete, tuple(active), words))
            self.row_count += 1
            output_index = len(self.outputs) - 1
        self.recent_steps.append(output_index)

    # Resets

    def _core_reset(self, event):
        if event.unsent_rows:
            del self.outputs[-event.unsent_rows:]
        self.core_in_reset = True
        for lane in self.lanes:
            lane.fifo.clear()
        self._reset_core_state()

    def _core_release(self, event):
        if not self.core_in_reset:
            return
        self.core_in_reset = False
        for lane in self.lanes:
            self._mark_bad(lane)
        self._take_control()

    def _srx_reset(self, event):
        if event.inflight_steps > self.recent_steps.maxlen:
            raise ValueError(f"at most {self.recent_steps.maxlen} steps are in flight at a flush")
        recent = list(self.recent_steps)[-event.inflight_steps:] if event.inflight_steps else []
        for index in recent:
            if index is not None:
                self.outputs[index].complete = (False, False, False)
        for lane in self.lanes:
            lane.in_reset = True
            lane.fifo.clear()
        if self.state != IDLE:
            self.state = ALIGN

    def _srx_release(self, event):
        for lane in self.lanes:
            if lane.in_reset:
                lane.in_reset = False
                self._mark_bad(lane)

    def _cfg_reset(self, event):
        self.ctrl_run = 0
        self.roi_lanes = ALL_LANES
        self._control_written()

    # Registers

    def _write_ctrl(self, event):
        self.ctrl_run = event.run & 1
        self._control_written()

    def _write_roi(self, event):
        self.roi_lanes = event.lanes & ALL_LANES
        self._control_written()

    def _control_written(self):
        if self.state != RUN and not self.core_in_reset and self._change_pending():
            self._take_control()

    def _timeout(self, event):
        if self.state == RUN and self._change_pending():
            self._take_control()

    def _skew(self, event):
        if self.state == RUN:
            self.err_other |= ERR_SKEW

    def _clear_err(self, event):
        self.err_overflow &= ~event.mask & 0xFF
        self.err_length &= ~(event.mask >> 8) & 0xFF
        self.err_other &= ~event.mask & (ERR_ALIGN | ERR_SKEW)

    def _clear_parity(self, event):
        self.parity_count = 0

    def _stall(self, event):
        # TVALID is held low while the core domain is in reset
        if self.core_in_reset:
            return
        self.stall_count = min(self.stall_count + event.edges, STALL_MAX)

    def _clear_stall(self, event):
        self.stall_count = 0
