"""Replay a front end testbench log through the model and compare every harvested word."""

import argparse
import os
import sys
from collections import deque

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from bfe import front  # noqa: E402

HARVEST_WORDS = 2 * front.WORDS_PER_BIN
BUSY_CYCLES = front.WORDS_PER_BIN - 1
MAX_LATENCY = 3
EXPECTED_PERIOD = front.WORDS_PER_BIN


class Replay:
    """State of one replay: framer, snapshot queue, accumulator and the current harvest."""

    def __init__(self):
        self.misses = []
        self.harvests = 0
        self.words_checked = 0
        self.snapshots = 0
        self.resets = 0
        self.clears = 0
        self.needed = 1
        self.gaps = {}
        self.figures = {}
        self.ended = False
        self.passed = False
        self.restart()

    def restart(self):
        """Start over, as a core reset does."""
        self.framer = front.Framer()
        self.queue = deque()
        self.model = front.Accumulator()
        self.harvest = None
        self.received = 0
        self.added = 0

    def miss(self, line_number, message):
        """Record one mismatch."""
        self.misses.append(f"line {line_number}: {message}")

    def take_line(self, line_number, fields):
        """Apply one log line."""
        kind = fields[0]
        if kind == "R":
            if self.harvest is not None:
                print(f"  reset during harvest of bin {self.harvest[0]} after {self.received} words")
            self.resets += 1
            self.restart()
        elif kind == "C":
            self.needed = int(fields[1])
        elif kind == "W":
            snapshot = self.framer.push(int(fields[1]), int(fields[2], 16))
            if snapshot is not None:
                self.queue.append(snapshot)
        elif kind == "T":
            self.take_snapshot(line_number, int(fields[1]))
        elif kind == "X":
            self.framer.drop_words = 0
            self.model.drop_snapshots = 0
            self.clears += 1
        elif kind == "H":
            self.start_harvest(line_number, int(fields[1]))
        elif kind == "D":
            self.check_word(line_number, int(fields[1]), int(fields[2]), int(fields[3], 16))
        elif kind == "E":
            if self.harvest is None or self.received != HARVEST_WORDS:
                self.miss(line_number, "harvest ended early")
            self.harvest = None
        elif kind == "COUNTERS":
            self.check_counters(line_number, [int(field) for field in fields[1:]])
        elif kind == "BUSY":
            if int(fields[1]) != BUSY_CYCLES * self.added:
                self.miss(line_number, f"busy for {fields[1]} cycles outside harvests, "
                                       f"{BUSY_CYCLES} for each of {self.added} snapshots expected")
        elif kind == "GAP":
            self.gaps[int(fields[1])] = (int(fields[2]), int(fields[3]))
        elif kind == "FIGURE":
            self.figures[fields[1]] = [int(field) for field in fields[2:]]
        elif kind == "END":
            self.finish(line_number)
        elif kind == "BENCH":
            self.passed = fields[1] == "PASS"
        elif kind == "ERROR":
            self.miss(line_number, " ".join(fields))

    def take_snapshot(self, line_number, bin_number):
        """Add the oldest framed snapshot, which the accumulator has just taken."""
        if not self.queue:
            self.miss(line_number, f"snapshot of bin {bin_number} taken but none framed")
            return
        framed_bin, samples = self.queue.popleft()
        if framed_bin != bin_number:
            self.miss(line_number, f"snapshot of bin {bin_number} taken, bin {framed_bin} framed")
        if self.model.add_snapshot(framed_bin, samples):
            self.added += 1
        self.snapshots += 1

    def start_harvest(self, line_number, bin_number):
        """Check the scheduler's choice and take the model's words of that bin."""
        chosen = self.model.choose(self.needed)
        if chosen != bin_number:
            self.miss(line_number, f"harvest of bin {bin_number}, model chooses {chosen}")
        if self.model.counts[bin_number] == 0:
            self.miss(line_number, f"harvest of empty bin {bin_number}")
            self.harvest = (bin_number, [None] * front.WORDS_PER_BIN)
            self.received = 0
            return
        self.harvest = (bin_number, self.model.harvest(bin_number))
        self.received = 0
        self.harvests += 1

    def check_word(self, line_number, harvest_pass, index, word):
        """Compare one harvested word with the model."""
        if self.harvest is None:
            self.miss(line_number, "harvest word outside a harvest")
            return
        position = harvest_pass * front.WORDS_PER_BIN + index
        if position != self.received:
            self.miss(line_number, f"word {harvest_pass}/{index} out of order")
        expected = self.harvest[1][index]
        if word != expected:
            shown = "none" if expected is None else f"{expected:032x}"
            self.miss(line_number, f"bin {self.harvest[0]} word {harvest_pass}/{index}: {word:032x}, model {shown}")
        self.received += 1
        self.words_checked += 1

    def check_counters(self, line_number, values):
        """Compare the drop counters and event pulse counts with the model."""
        drop_words, drop_snapshots, tag15, short, cap = values
        expected = [self.framer.drop_words, self.model.drop_snapshots, self.framer.tag15_events,
                    self.framer.short_events, self.model.cap_events]
        names = ["drop_words", "drop_snapshots", "tag15 events", "short-burst events", "cap events"]
        for name, value, model_value in zip(names, values, expected):
            if value != model_value:
                self.miss(line_number, f"{name} {value}, model {model_value}")
        print(f"  drop_words {drop_words}, drop_snapshots {drop_snapshots}, events tag15 {tag15}, "
              f"short {short}, cap {cap}")

    def finish(self, line_number):
        """Check that every snapshot was taken and every ready bin harvested."""
        self.ended = True
        if self.queue:
            self.miss(line_number, f"{len(self.queue)} framed snapshots never taken")
        chosen = self.model.choose(self.needed)
        if chosen is not None:
            self.miss(line_number, f"bin {chosen} ready but not harvested")
        if self.harvest is not None:
            self.miss(line_number, "harvest still open at the end")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--require-gaps", type=int, default=0,
                        help="require snapshot-to-snapshot gaps 0 to N-1 and a harvest between snapshots")
    parser.add_argument("--require-period", action="store_true",
                        help="require back-to-back snapshots every 68 cycles")
    parser.add_argument("--require-late-write", action="store_true",
                        help="require a snapshot read issued while its last word is still being written")
    arguments = parser.parse_args()

    replay = Replay()
    with open(arguments.log, encoding="utf-8") as log:
        for line_number, line in enumerate(log, start=1):
            fields = line.split()
            if fields:
                replay.take_line(line_number, fields)

    if not replay.ended:
        replay.miss(0, "log has no END")
    if not replay.passed:
        replay.miss(0, "bench did not pass")
    latency = replay.figures.get("read_write_latency")
    if latency and latency[1] > MAX_LATENCY and replay.snapshots:
        replay.miss(0, f"read-to-write latency {latency[1]} over {MAX_LATENCY}")
    if arguments.require_period:
        period = replay.figures.get("snapshot_cycles", [0])[0]
        if period != EXPECTED_PERIOD:
            replay.miss(0, f"snapshot period {period}, {EXPECTED_PERIOD} required")
    if arguments.require_late_write and replay.figures.get("late_write_issues", [0])[0] == 0:
        replay.miss(0, "no snapshot read was issued while its last word was being written")
    for gap in range(arguments.require_gaps):
        if replay.gaps.get(gap, (0, 0))[0] == 0:
            replay.miss(0, f"no snapshot followed another after a gap of {gap} cycles")
    if arguments.require_gaps and not any(after_harvest for _, after_harvest in replay.gaps.values()):
        replay.miss(0, "no snapshot followed a harvest")

    print(f"  {replay.snapshots} snapshots, {replay.harvests} harvests, {replay.words_checked} words compared, "
          f"{replay.resets} resets, {replay.clears} clears of the drop counters")
    if replay.gaps:
        shown = ", ".join(f"{gap}:{counts[0]}/{counts[1]}" for gap, counts in sorted(replay.gaps.items()))
        print(f"  gaps before a snapshot (after snapshot/after harvest): {shown}")
    for name, values in sorted(replay.figures.items()):
        print(f"  {name} {' '.join(str(value) for value in values)}")
    for miss in replay.misses[:20]:
        print(f"  MISS {miss}")
    if replay.misses:
        print(f"  {len(replay.misses)} mismatches")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
