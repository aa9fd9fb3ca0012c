# Reference model tests

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import swi_run  # noqa: E402
from swi_model import (  # noqa: E402
    ALL_LANES, ERR_ALIGN, ERR_SKEW, LANES, ROWS, WINDOWS, ClearErr, ClearParity, ClearStall, CfgReset,
    CoreRelease, CoreReset, Row, Skew, SrxRelease, SrxReset, Stall, SwiModel, Timeout, WriteCtrl,
    WriteRoi, out_phase, row_parity,
)

FIELD_LOW = (0, 3, 7)
FIELD_WIDTH = (3, 4, 5)


# Stimulus helpers

def random_planes(count, seed, density=0.5):
    rng = np.random.default_rng(seed)
    return (rng.random((count, LANES, ROWS, 64)) < density).astype(np.int16)


def to_int(bits):
    return sum(int(bit) << index for index, bit in enumerate(bits))


def plane_rows(plane, lanes=range(LANES), length=ROWS, skip=(), full=(), extra=(), parity=()):
    """Rows of one plane interleaved lane by lane; faults are (lane, row) pairs."""
    events = []
    for row in range(length):
        for lane in lanes:
            if (lane, row) in skip:
                continue
            data = to_int(plane[lane, row % ROWS])
            bits = row_parity(data)
            if (lane, row) in parity:
                bits = (bits[0], bits[1] ^ 1)
            events.append(Row(lane, data, row == 0, parity=bits, full=(lane, row) in full))
            if (lane, row) in extra:
                events.append(Row(lane, 0x5A5A, False))
    return events


def running(events=(), roi=ALL_LANES):
    model = SwiModel()
    model.apply(WriteRoi(roi))
    model.apply(WriteCtrl(1))
    model.run(events)
    return model


def stream(planes, **faults_by_plane):
    events = []
    for index, plane in enumerate(planes):
        events += plane_rows(plane, **faults_by_plane.get(f"p{index}", {}))
    return events


# Oracle: counts straight from the planes that were stepped

def field(word, pixel, index):
    return (word >> (12 * pixel + FIELD_LOW[index])) & ((1 << FIELD_WIDTH[index]) - 1)


def check_counts(output, stepped, restart):
    """stepped[j] is the bit array of the j-th stepped plane since the core reset."""
    for word, lane in zip(output.words, output.lanes):
        for index, window in enumerate(WINDOWS):
            first = max(restart, output.plane - window + 1)
            expected = sum(stepped[j][lane, output.row] for j in range(first, output.plane + 1))
            got = np.array([field(word, pixel, index) for pixel in range(64)])
            assert (got == expected).all(), (output.row, output.plane, lane, window)


# Output order

def test_output_phase_table():
    table = [0, 2, 4, 6, 8, 10, 12, 14, 15, 13, 11, 9, 7, 5, 3, 1]
    assert [out_phase(q) for q in range(16)] == table


def test_every_row_once_in_16_planes_and_spacing():
    planes = random_planes(18, seed=3)
    model = running(stream(planes))
    sent = [(o.plane, o.row) for o in model.outputs]
    for first in range(0, 3):
        rows = sorted(row for plane, row in sent if first <= plane < first + 16)
        assert rows == list(range(ROWS))
    steps = [plane * ROWS + row for plane, row in sent]
    assert min(b - a for a, b in zip(steps, steps[1:])) == 14
    assert steps == sorted(steps)


# Counts and flags

def test_counts_match_window_sums():
    planes = random_planes(20, seed=11)
    model = running(stream(planes))
    assert len(model.outputs) == 20 * 16
    for output in model.outputs:
        check_counts(output, planes, restart=0)


def test_completion_flags_and_tuser():
    planes = random_planes(17, seed=5)
    model = running(stream(planes[:15]))
    assert model.registers()["STATUS"] == 0xFF01
    model.run(stream(planes[15:16]))
    assert model.registers()["STATUS"] == 0xFF05
    model.run(stream(planes[16:]))
    for output in model.outputs:
        n = output.plane
        assert output.complete == (n >= 3, n >= 7, n >= 15)
        flags = (n >= 3) | (n >= 7) << 1 | (n >= 15) << 2
        assert output.tuser() == output.row | flags << 8 | (n % 32) << 11


def test_beat_layout_and_lane_order():
    plane = np.zeros((LANES, ROWS, 64), dtype=np.int16)
    plane[0, 0, 5] = 1
    plane[2, 0, 63] = 1
    model = running(plane_rows(plane, lanes=(0, 2)), roi=0b101)
    first = model.outputs[0]
    assert first.row == 0 and first.lanes == (0, 2)
    beats = first.beats()
    assert len(beats) == 6
    pixel_word = 1 | 1 << 3 | 1 << 7
    assert beats[0] == pixel_word << 60 and beats[1] == 0 and beats[2] == 0
    assert beats[3] == 0 and beats[4] == 0 and beats[5] == pixel_word << (12 * 63 - 512)


def test_first_step_needs_only_the_starts():
    plane = random_planes(1, seed=1)[0]
    model = running(plane_rows(plane)[:LANES])
    assert model.step_count == 1 and model.state == "RUN"


def test_inactive_lane_rows_are_dropped():
    planes = random_planes(5, seed=2)
    events = []
    for plane in planes:
        events += plane_rows(plane, lanes=[k for k in range(LANES) if k != 3])
        events += plane_rows(plane, lanes=[3], length=100)
    model = running(events, roi=ALL_LANES & ~(1 << 3))
    assert all(o.lanes == (0, 1, 2, 4, 5, 6, 7) for o in model.outputs)
    assert len(model.outputs) == 5 * 16
    for output in model.outputs:
        check_counts(output, planes, restart=0)
    assert model.registers()["ERR"] == 1 << (8 + 3)


# Plane faults

def test_short_plane_on_every_lane_restarts_next_plane():
    planes = random_planes(16, seed=4)
    events = stream(planes[:5]) + plane_rows(planes[5], length=200) + stream(planes[6:])
    model = running(events)
    assert model.restarts == [0, 6]
    assert model.registers()["ERR"] == 0xFF << 8
    for output in model.outputs:
        check_counts(output, planes, restart=6 if output.plane >= 6 else 0)
    assert [o.complete for o in model.outputs if o.plane == 6][0] == (False, False, False)


def test_long_plane_in_one_lane_restarts_next_plane():
    planes = random_planes(4, seed=6)
    events = stream(planes[:2]) + plane_rows(planes[2], extra={(2, 100)}) + stream(planes[3:])
    model = running(events)
    assert model.registers()["ERR"] == 1 << (8 + 2)
    assert model.restarts == [0, 3]


def test_row_missing_in_one_lane_shifts_that_lane():
    planes = random_planes(4, seed=8)
    events = stream(planes[:2]) + plane_rows(planes[2], skip={(3, 10)}) + stream(planes[3:])
    model = running(events)
    registers = model.registers()
    assert registers["ERR"] == ERR_ALIGN | 1 << (8 + 3)
    assert model.restarts == [0, 3]
    # Rows after the gap are stepped one row early in lane 3 until the plane start.
    assert model.step_count == 3 * ROWS + 255


def test_overflow_in_one_lane_loses_the_next_plane_too():
    planes = random_planes(6, seed=9)
    events = stream(planes[:2]) + plane_rows(planes[2], full={(5, 50)}) + stream(planes[3:])
    model = running(events)
    # Lane 5 holds nothing until its next start, so every other lane fills,
    # overflows, and meets that start with a full FIFO as well.
    assert model.registers()["ERR"] == 0xFF | ERR_ALIGN | ERR_SKEW
    assert model.restarts == [0, 3]
    stepped = list(planes[:3]) + list(planes[4:])
    for output in model.outputs:
        check_counts(output, stepped, restart=3 if output.plane >= 3 else 0)


def test_lanes_losing_different_starts_mix_planes_in_a_restart():
    planes = random_planes(7, seed=25)
    events = stream(planes[:3]) + plane_rows(planes[3], full={(1, 0), (0, 1)}) + stream(planes[4:])
    model = running(events)
    assert model.registers()["ERR"] == 0xFF | ERR_ALIGN | ERR_SKEW
    assert model.restarts == [0, 3, 4]
    # The first restart steps lane 1's start of plane 4 with the others' start of plane 3.
    mixed = [o for o in model.outputs if o.plane == 3]
    assert len(mixed) == 1 and mixed[0].complete == (False, False, False)
    stepped = planes[3].copy()
    stepped[1] = planes[4][1]
    check_counts(mixed[0], [stepped] * 4, restart=3)


def test_lost_start_on_every_lane_restarts_without_align_error():
    planes = random_planes(4, seed=10)
    full = {(lane, 255) for lane in range(LANES)}
    events = stream(planes[:2]) + plane_rows(planes[2], full=full) + stream(planes[3:])
    model = running(events)
    assert model.registers()["ERR"] == 0xFF
    assert model.restarts == [0, 3]


def test_lane_lead_beyond_fifo_overflows_with_skew():
    planes = random_planes(4, seed=12)
    lead = [r for r in plane_rows(planes[1]) if r.lane != 7]
    late = [r for r in plane_rows(planes[1]) if r.lane == 7]
    events = stream(planes[:1]) + lead + late + stream(planes[2:])
    model = running(events)
    err = model.registers()["ERR"]
    assert err == 0xFF | ERR_ALIGN | ERR_SKEW
    assert model.restarts == [0, 2]


def test_align_drops_start_of_full_lane():
    planes = random_planes(3, seed=13)
    lead = [r for r in plane_rows(planes[0]) if r.lane != 7]
    late = [r for r in plane_rows(planes[0]) if r.lane == 7]
    model = running(lead + late + stream(planes[1:]))
    assert model.registers()["ERR"] == 0
    assert model.restarts == [0]
    assert len(model.outputs) == 2 * 16
    for output in model.outputs:
        check_counts(output, planes[1:], restart=0)


def test_explicit_skew_is_flagged_in_run_only():
    model = SwiModel()
    model.apply(Skew())
    assert model.registers()["ERR"] == 0
    model = running(stream(random_planes(1, seed=1)))
    model.apply(Skew())
    assert model.registers()["ERR"] == ERR_SKEW


# Control changes

def test_roi_change_taken_at_next_plane_start():
    planes = random_planes(6, seed=14)
    events = stream(planes[:3])
    events += plane_rows(planes[3])[:8 * 100] + [WriteRoi(0x0F)] + plane_rows(planes[3])[8 * 100:]
    events += [r for plane in planes[4:] for r in plane_rows(plane)]
    model = running(events)
    assert model.restarts == [0, 4]
    for output in model.outputs:
        assert output.lanes == (tuple(range(8)) if output.plane < 4 else (0, 1, 2, 3))
        check_counts(output, planes, restart=4 if output.plane >= 4 else 0)
    assert model.registers()["STATUS"] >> 8 == 0x0F


def test_roi_added_lane_joins_at_next_plane_start():
    planes = random_planes(4, seed=15)
    events = [r for r in plane_rows(planes[0]) if r.lane < 4]
    events += [r for r in plane_rows(planes[1]) if r.lane < 4][:4 * 50] + [WriteRoi(0xFF)]
    events += [r for r in plane_rows(planes[1]) if r.lane < 4][4 * 50:]
    events += stream(planes[2:])
    model = running(events, roi=0x0F)
    assert model.restarts == [0, 2]
    assert all(o.lanes == tuple(range(8)) for o in model.outputs if o.plane >= 2)


def test_roi_zero_stops_output():
    planes = random_planes(4, seed=16)
    events = stream(planes[:2]) + [WriteRoi(0)] + stream(planes[2:])
    model = running(events)
    assert max(o.plane for o in model.outputs) == 1
    assert model.state == "IDLE" and model.registers()["STATUS"] == 0x0001


def test_run_cleared_mid_plane_and_set_again():
    planes = random_planes(6, seed=17)
    events = stream(planes[:1]) + plane_rows(planes[1])[:800] + [WriteCtrl(0)]
    events += plane_rows(planes[1])[800:] + stream(planes[2:3])
    events += [WriteCtrl(1)] + stream(planes[3:])
    model = running(events)
    assert model.restarts == [0, 2]
    assert model.step_count == 5 * ROWS


def test_timeout_takes_pending_change():
    planes = random_planes(3, seed=18)
    upper = [r for r in plane_rows(planes[1]) if r.lane >= 4]
    events = stream(planes[:1]) + upper[:4 * 20] + [WriteRoi(0xF0)]
    model = running(events)
    assert model.registers()["STATUS"] >> 8 == 0xFF
    model.apply(Timeout())
    # Lanes 4 to 7 already hold the start of plane 1, so the restart is immediate.
    assert model.registers()["STATUS"] >> 8 == 0xF0 and model.restarts == [0, 1]
    model.run(upper[4 * 20:] + stream(planes[2:]))
    assert model.step_count == 3 * ROWS and model.registers()["ERR"] == 0


def test_cfg_reset_stops_at_next_plane_start():
    planes = random_planes(3, seed=19)
    events = stream(planes[:1]) + [WriteRoi(0x03)] + stream(planes[1:2])
    events += plane_rows(planes[2])[:80] + [CfgReset()] + plane_rows(planes[2])[80:]
    model = running(events)
    registers = model.registers()
    assert registers["CTRL"] == 0 and registers["ROI_LANES"] == 0xFF
    assert model.state == "RUN" and registers["STATUS"] == 0x0301
    model.run(plane_rows(planes[0])[:8])
    assert model.state == "IDLE" and model.registers()["STATUS"] == 0xFF00


# Resets

def test_core_reset_restarts_sequence_and_drops_unsent_rows():
    planes = random_planes(5, seed=20)
    events = stream(planes[:2]) + plane_rows(planes[2])[:8 * 40] + [Skew()]
    model = running(events)
    sent = len(model.outputs)
    model.run([CoreReset(unsent_rows=1), CoreRelease()])
    assert len(model.outputs) == sent - 1
    assert model.registers()["ERR"] == 0 and model.registers()["STEP_COUNT"] == 0
    model.run(plane_rows(planes[2])[8 * 40:] + stream(planes[3:]))
    late = [o for o in model.outputs[sent - 1:]]
    assert late[0].plane == 0 and late[0].complete == (False, False, False)
    for output in late:
        check_counts(output, planes[3:], restart=0)


def test_srx_reset_flushes_and_taints_inflight_rows():
    planes = random_planes(6, seed=21)
    events = stream(planes[:4]) + plane_rows(planes[4])[:8 * 9]
    model = running(events)
    last = model.outputs[-1]
    assert last.row == 8 and last.complete == (True, False, False)
    model.apply(SrxReset(inflight_steps=1))
    assert last.complete == (False, False, False)
    assert model.state == "ALIGN"
    model.run(plane_rows(planes[4])[8 * 9:8 * 50] + [SrxRelease()])
    model.run(plane_rows(planes[4])[8 * 50:] + stream(planes[5:]))
    assert model.restarts == [0, 5]
    assert model.registers()["ERR"] == 0


def test_rows_during_reset_are_ignored():
    planes = random_planes(2, seed=22)
    model = running([SrxReset()] + stream(planes[:1]) + [SrxRelease()] + stream(planes[1:]))
    assert model.restarts == [0] and model.step_count == ROWS
    check_counts(model.outputs[0], planes[1:], restart=0)


# Registers

def test_parity_error_counted_and_row_used():
    planes = random_planes(2, seed=23)
    events = stream(planes[:1]) + plane_rows(planes[1], parity={(1, 7), (6, 200)})
    model = running(events)
    assert model.registers()["PARITY_COUNT"] == 2
    for output in model.outputs:
        check_counts(output, planes, restart=0)
    model.apply(ClearParity())
    assert model.registers()["PARITY_COUNT"] == 0


def test_parity_count_saturates():
    model = running()
    model.parity_count = 0xFFFE
    for _ in range(3):
        model.apply(Row(0, 1, False, parity=(0, 0)))
    assert model.registers()["PARITY_COUNT"] == 0xFFFF


def test_stall_count_adds_saturates_and_clears():
    model = running()
    model.run([Stall(100), Stall(23)])
    assert model.registers()["STALL_COUNT"] == 123
    model.apply(ClearStall())
    assert model.registers()["STALL_COUNT"] == 0
    model.stall_count = 0xFFFFFFF0
    model.apply(Stall(0x20))
    assert model.registers()["STALL_COUNT"] == 0xFFFFFFFF
    model.apply(Stall(1))
    assert model.registers()["STALL_COUNT"] == 0xFFFFFFFF


def test_stall_count_resets_with_the_core_only():
    model = running([Stall(7), CfgReset(), Stall(3)])
    assert model.registers()["STALL_COUNT"] == 10
    model.run([CoreReset(), Stall(5)])
    assert model.registers()["STALL_COUNT"] == 0
    model.run([CoreRelease(), Stall(2)])
    assert model.registers()["STALL_COUNT"] == 2


def test_err_clear_is_write_one_to_clear():
    planes = random_planes(3, seed=24)
    events = stream(planes[:1]) + plane_rows(planes[1], skip={(3, 10)}) + stream(planes[2:])
    model = running(events)
    assert model.registers()["ERR"] == ERR_ALIGN | 1 << 11
    model.apply(ClearErr(1 << 11))
    assert model.registers()["ERR"] == ERR_ALIGN
    model.apply(ClearErr(ERR_ALIGN | 0xFF))
    assert model.registers()["ERR"] == 0


# Runner

def test_runner_writes_beats(tmp_path):
    stimulus = tmp_path / "clean.stim"
    stimulus.write_text("run 1\nplanes 2 seed=3\n")
    beats = tmp_path / "clean.beats"
    assert swi_run.main([str(stimulus), "--beats", str(beats)]) == 0
    lines = beats.read_text().splitlines()
    assert len(lines) == 32 * 24
    assert lines[23].startswith("1 0000 ") and lines[24].startswith("0 0010 ")


def test_runner_round_trips_expanded_rows(tmp_path):
    stimulus = tmp_path / "faults.stim"
    stimulus.write_text("roi 0x3c\nrun 1\nplane seed=2\nplane seed=3 drop=2:5 parity=4:9\n"
                        "srx_reset inflight=1\nsrx_release\nplanes 2 seed=4 skew=5:3\n")
    rows = tmp_path / "faults.rows"
    assert swi_run.main([str(stimulus), "--rows", str(rows)]) == 0
    first = SwiModel().run(swi_run.parse_stimulus(stimulus.read_text().splitlines()))
    second = SwiModel().run(swi_run.parse_stimulus(rows.read_text().splitlines()))
    assert first.registers() == second.registers() and first.restarts == second.restarts
    assert [o.beats() for o in first.outputs] == [o.beats() for o in second.outputs]


@pytest.mark.parametrize("line", ["planes two", "row 1 1 zz", "plane size=3", "jump 4"])
def test_runner_rejects_bad_lines(line):
    with pytest.raises(swi_run.StimulusError):
        swi_run.parse_stimulus([line])
