#!/usr/bin/env python3
# Mutation check of the reference model tests

import argparse
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Each mutant is one plausible misreading of the specification or one runner fault:
# (name, file, old text, new text).
MUTANTS = [
    ("plain_output_order", "swi_model.py", "return 2 * q if q < 8 else 31 - 2 * q", "return q"),
    ("leaving_bit_one_plane_early", "swi_model.py", "if n >= window else 0", "if n >= window - 1 else 0"),
    ("counter_kept_at_restart", "swi_model.py", "if n == 0 else self.counters", "if n < 0 else self.counters"),
    ("complete_one_plane_late", "swi_model.py", "complete = tuple(n + 1 >= window", "complete = tuple(n >= window"),
    ("plane_number_mod_16", "swi_model.py", "((self.plane % 32) << 11)", "((self.plane % 16) << 11)"),
    ("beats_reversed", "swi_model.py", "for beat in range(BEATS_PER_LANE):", "for beat in reversed(range(BEATS_PER_LANE)):"),
    ("lost_flag_ignored_in_run", "swi_model.py", "self._begin_plane(restart=any(h.lost for h in heads))",
     "self._begin_plane(restart=False)"),
    ("short_plane_not_flagged", "swi_model.py", "if not lane.dropping and lane.rows_in_plane < ROWS:", "if False:"),
    ("long_plane_one_row_late", "swi_model.py", "elif lane.rows_in_plane >= ROWS:", "elif lane.rows_in_plane > ROWS:"),
    ("lost_flag_never_set", "swi_model.py", "Entry(row_bits(event.data), event.start, event.start and lane.lost_pending)",
     "Entry(row_bits(event.data), event.start, False)"),
    ("full_start_kept_in_align", "swi_model.py", "            if len(f) >= self.fifo_depth:\n                f.popleft()",
     "            if False:\n                f.popleft()"),
    ("change_taken_at_once_in_run", "swi_model.py", "if self.state != RUN and not self.core_in_reset", "if not self.core_in_reset"),
    ("change_ignored_at_plane_start", "swi_model.py",
     "                if self._change_pending():\n                    self._take_control()\n"
     "                    continue\n                self._begin_plane",
     "                self._begin_plane"),
    ("timeout_ignored", "swi_model.py", "if self.state == RUN and self._change_pending():\n            self._take_control()",
     "if False:\n            self._take_control()"),
    ("inactive_lanes_sent", "swi_model.py", "words = [pack_word(self.counters[k, row]) for k in active]",
     "words = [pack_word(self.counters[k, row]) for k in range(LANES)]"),
    ("parity_count_wraps", "swi_model.py", "min(self.parity_count + 1, PARITY_MAX)", "(self.parity_count + 1) & PARITY_MAX"),
    ("core_reset_keeps_state", "swi_model.py", "        self._reset_core_state()\n\n    def _core_release",
     "        self.state = IDLE\n\n    def _core_release"),
    ("unsent_rows_kept", "swi_model.py", "del self.outputs[-event.unsent_rows:]", "pass"),
    ("flush_taint_missing", "swi_model.py", "self.outputs[index].complete = (False, False, False)", "pass"),
    ("flush_keeps_run", "swi_model.py", "        if self.state != IDLE:\n            self.state = ALIGN",
     "        if False:\n            self.state = ALIGN"),
    ("srx_release_not_bad", "swi_model.py", "                lane.in_reset = False\n                self._mark_bad(lane)",
     "                lane.in_reset = False"),
    ("length_clear_shift", "swi_model.py", "self.err_length &= ~(event.mask >> 8) & 0xFF", "self.err_length &= ~event.mask & 0xFF"),
    ("skew_outside_run", "swi_model.py", "        if self.state == RUN:\n            self.err_other |= ERR_SKEW",
     "        if True:\n            self.err_other |= ERR_SKEW"),
    ("skew_wait_not_flagged", "swi_model.py", "                if any(len(f) >= self.fifo_depth for f in fifos):\n"
     "                    self.err_other |= ERR_SKEW", "                pass"),
    ("disagreement_not_flagged", "swi_model.py", "                self.err_other |= ERR_ALIGN\n                self.state = ALIGN\n"
     "                continue\n            if heads[0].start:",
     "                self.state = ALIGN\n                continue\n            if heads[0].start:"),
    ("leaving_slot_off_by_one", "swi_model.py", "self.ring[(plane - window) % SLOTS, row, k]",
     "self.ring[(plane - window + 1) % SLOTS, row, k]"),
    ("ring_written_before_read", "swi_model.py", "leaving = self.ring[(plane - window) % SLOTS, row, k] if n >= window else 0",
     "leaving = (bits if window == SLOTS else self.ring[(plane - window) % SLOTS, row, k]) if n >= window else 0"),
    ("status_full_late", "swi_model.py", "self.n >= SLOTS - 1", "self.n >= SLOTS"),
    ("parity_counted_in_reset", "swi_model.py", "if not event.valid or lane.in_reset or self.core_in_reset:\n            return",
     "if not event.valid:\n            return"),
    ("restart_step_waits", "swi_model.py", "        if all(f for f in fifos):\n            self.state = RUN",
     "        if all(len(f) > 1 for f in fifos):\n            self.state = RUN"),
    ("parity_row_dropped", "swi_model.py", "self.parity_count = min(self.parity_count + 1, PARITY_MAX)",
     "self.parity_count = min(self.parity_count + 1, PARITY_MAX)\n            return"),
    ("parity_high_half_ignored", "swi_model.py", "if parity != row_parity(event.data):",
     "if parity[0] != row_parity(event.data)[0]:"),
    ("stall_count_wraps", "swi_model.py", "min(self.stall_count + event.edges, STALL_MAX)",
     "(self.stall_count + event.edges) & STALL_MAX"),
    ("stall_counted_in_reset", "swi_model.py", "        if self.core_in_reset:\n            return\n        self.stall_count",
     "        self.stall_count"),
    ("stall_clear_ignored", "swi_model.py", "    def _clear_stall(self, event):\n        self.stall_count = 0",
     "    def _clear_stall(self, event):\n        pass"),
    ("format_parity_swapped", "swi_run.py", "parity={event.parity[0]}{event.parity[1]}",
     "parity={event.parity[1]}{event.parity[0]}"),
    ("tlast_on_first_beat", "swi_run.py", "last = int(index == len(beats) - 1)", "last = int(index == 0)"),
    ("unknown_command_ignored", "swi_run.py", 'raise KeyError(f"unknown command {command!r}")', "return []"),
    ("unknown_option_ignored", "swi_run.py", "        if unknown:\n", "        if False:\n"),
    ("bad_number_escapes", "swi_run.py", "except (ValueError, KeyError, IndexError) as error:",
     "except (KeyError, IndexError) as error:"),
]


def run_mutant(name, source_name, old, new, work, python):
    folder = work / name
    if folder.exists():
        shutil.rmtree(folder)
    (folder / "tests").mkdir(parents=True)
    for source in ("swi_model.py", "swi_run.py"):
        shutil.copy(HERE / source, folder / source)
    shutil.copy(HERE / "tests" / "test_swi_model.py", folder / "tests" / "test_swi_model.py")

    target = folder / source_name
    text = target.read_text()
    if text.count(old) != 1:
        return name, None, f"pattern found {text.count(old)} times"
    target.write_text(text.replace(old, new))

    report = folder / "report.xml"
    subprocess.run([python, "-m", "pytest", "-q", "-p", "no:cacheprovider", f"--junitxml={report}",
                    str(folder / "tests")], capture_output=True, cwd=folder)
    if not report.exists():
        return name, None, "no pytest report"
    failed = set()
    for case in ElementTree.parse(report).getroot().iter("testcase"):
        if case.find("failure") is not None or case.find("error") is not None:
            failed.add(case.get("name"))
    return name, failed, ""


def collect_tests(python):
    result = subprocess.run([python, "-m", "pytest", "--collect-only", "-q", "-p", "no:cacheprovider",
                             str(HERE / "tests")], capture_output=True, text=True)
    return {line.split("::", 1)[1] for line in result.stdout.splitlines() if "::" in line}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check that every model test fails on some mutant.")
    parser.add_argument("--work", type=Path, required=True, help="scratch folder for the mutants")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args(argv)
    python = sys.executable
    args.work = args.work.resolve()

    tests = collect_tests(python)
    if not tests:
        print("error: no tests collected")
        return 1
    print(f"{len(tests)} tests, {len(MUTANTS)} mutants")

    killed_by = {test: [] for test in tests}
    problems = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_mutant, *mutant, args.work, python) for mutant in MUTANTS]
        for job in jobs:
            name, failed, error = job.result()
            if failed is None:
                problems.append(f"mutant {name}: {error}")
                print(f"  {name:32s} ERROR {error}")
                continue
            for test in failed:
                killed_by.setdefault(test, []).append(name)
            print(f"  {name:32s} killed by {len(failed)} tests")
            if not failed:
                problems.append(f"mutant {name} survives")

    for test in sorted(tests):
        if not killed_by[test]:
            problems.append(f"test {test} never fails")
    for problem in problems:
        print(f"FAIL {problem}")
    print("mutation check " + ("failed" if problems else "passed"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
