#!/usr/bin/env python3
import argparse
import sys
from itertools import product
from typing import NamedTuple

PULSES = 32
WORDS = 128
MAX_READ_TO_WRITE = 11
PULSE_SPACING = 1300
RANGE_BOUND = {3: 800, 2: 1200}
AZIMUTH_BOUND = {3: 24000, 2: 36000}
LAG = {3: 8, 2: 10}
WRITER_BUFFER = 2


def bit(value, index):
    return (value >> index) & 1


def skew(p, w):
    return ((w >> 5) + (w >> 3 & 3) + (w >> 1 & 3) + 2 * (w & 1) + (p >> 3) + (p >> 1 & 3) + 2 * (p & 1)) & 3


def bank_skewed(p, w):
    return (bit(w, 2) ^ bit(p, 0)) << 2 | skew(p, w)


# plain interleave, which puts every word of a stride-8 group in one bank
def bank_interleaved(p, w):
    return w & 7


BANK_FUNCTIONS = {"skewed": bank_skewed, "interleaved": bank_interleaved}


def address_of(p, w):
    return p << 4 | w >> 3


class ScheduleError(Exception):
    pass


class Group(NamedTuple):
    block: int
    words: tuple
    interval: int


class Pass(NamedTuple):
    name: str
    groups: list


# group orders
def strided_groups(count, stride):
    if stride == 1:
        return [[4 * c + m for m in range(4)] for c in range(count // 4)]
    groups = []
    for base in range(0, count, 4 * stride):
        for offset in range(stride):
            groups.append([base + offset + m * stride for m in range(4)])
    return groups


def pair_groups(count):
    return [[2 * i, 2 * i + 1] for i in range(count // 2)]


def range_passes(row, multipliers):
    twiddle = 2 if multipliers == 3 else 4
    layout = [("F1", 32, twiddle), ("F2", 8, twiddle), ("F3", 2, twiddle), ("F4", None, 2),
              ("I1", 1, twiddle), ("I2", 2, twiddle), ("I3", 8, twiddle), ("I4", 32, 2)]
    passes = []
    for name, stride, interval in layout:
        words = pair_groups(WORDS) if stride is None else strided_groups(WORDS, stride)
        passes.append(Pass(name, [Group(row, tuple((row, w) for w in group), interval) for group in words]))
    return passes


def azimuth_passes(multipliers):
    twiddle = 2 if multipliers == 3 else 4
    layout = [("AF1", 8, twiddle), ("AF2", 2, twiddle), ("AF3", None, 2),
              ("AI1", 1, 2), ("AI2", 2, twiddle), ("AI3", 8, 2)]
    passes = []
    for name, stride, interval in layout:
        pulses = pair_groups(PULSES) if stride is None else strided_groups(PULSES, stride)
        groups = [Group(w, tuple((p, w) for p in group), interval) for w in range(WORDS) for group in pulses]
        passes.append(Pass(name, groups))
    return passes


# static checks
def check_layout(bank_of):
    seen = {}
    for p, w in product(range(PULSES), range(WORDS)):
        location = (bank_of(p, w), address_of(p, w))
        if location in seen:
            raise ScheduleError(f"words {seen[location]} and {(p, w)} share bank {location[0]} address {location[1]}")
        seen[location] = (p, w)


def check_groups(bank_of, passes):
    for stage in passes:
        for group in stage.groups:
            banks = [bank_of(p, w) for p, w in group.words]
            if len(set(banks)) != len(banks):
                raise ScheduleError(f"{stage.name}: group {group.words} reads banks {banks}")


class Requester:
    """Sample writer or image reader: word k may be requested from cycle arrivals[k] on."""

    def __init__(self, name, words, arrivals):
        self.name = name
        self.words = words
        self.arrivals = arrivals
        self.next = 0
        self.stalls = 0
        self.peak = 0
        self.granted = {}

    def request(self, cycle):
        waiting = sum(1 for k in range(self.next, min(self.next + 8, len(self.words))) if self.arrivals[k] <= cycle)
        self.peak = max(self.peak, waiting)
        if waiting:
            return self.words[self.next]
        return None


def continuous_writer(row, start, count):
    words = [(row, w % WORDS) for w in range(count)]
    return Requester("writer", words, [start + 2 * k + 1 for k in range(count)])


def continuous_reader(first_row, start):
    words = [(p, w) for p in range(first_row, PULSES) for w in range(WORDS)]
    return Requester("reader", words, [start] * len(words))


# cycle simulation, grant order per bank: write-back, writer, engine read, reader
class Simulation:

    def __init__(self, bank_of, multipliers, writer=None, reader=None):
        self.bank_of = bank_of
        self.lag = LAG[multipliers]
        self.writer = writer
        self.reader = reader
        self.write_backs = {}
        self.in_flight = set()
        self.stalls = {"write-back": 0, "writer": 0}
        self.cycle = 0
        self.access = {}
        self.ownership = False

    def claim(self, bank, who):
        if bank in self.access:
            raise ScheduleError(f"cycle {self.cycle}: {who} and {self.access[bank]} both access bank {bank}")
        self.access[bank] = who

    def serve(self, requester):
        if requester is None:
            return
        word = requester.request(self.cycle)
        if word is None:
            return
        if self.ownership and requester.name == "writer" and word[1] == 0:
            if self.reader.next < len(self.reader.words) and self.reader.words[self.reader.next][0] <= word[0]:
                raise ScheduleError(f"cycle {self.cycle}: writer reaches row {word[0]} before the reader left it")
        bank = self.bank_of(*word)
        if bank in self.access:
            requester.stalls += 1
            return
        self.claim(bank, requester.name)
        requester.granted[word] = self.cycle
        requester.next += 1

    def begin_cycle(self):
        self.access = {}
        for word in self.write_backs.pop(self.cycle, []):
            self.claim(self.bank_of(*word), "write-back")
            self.in_flight.discard(word)
        self.serve(self.writer)

    def idle(self, until):
        while self.cycle < until or self.write_backs:
            self.begin_cycle()
            self.serve(self.reader)
            self.cycle += 1

    def run(self, passes, boundary_by_block=False):
        """Issue every group in order and return the cycle of each pass's last write-back."""
        start = self.cycle
        earliest_next = start
        finished = {}
        block_done = {}
        pending = [(index, group) for index, stage in enumerate(passes) for group in stage.groups]
        position = 0
        while position < len(pending) or self.write_backs:
            self.begin_cycle()
            if position < len(pending):
                index, group = pending[position]
                earliest = earliest_next
                if index > 0 and boundary_by_block:
                    earliest = max(earliest, block_done[(index - 1, group.block)] + 1)
                elif index > 0:
                    earliest = max(earliest, finished[index - 1] + 1)
                if self.cycle >= earliest and self.try_issue(passes[index].name, group):
                    earliest_next = self.cycle + group.interval
                    finished[index] = self.cycle + self.lag
                    block_done[(index, group.block)] = self.cycle + self.lag
                    position += 1
            self.serve(self.reader)
            self.cycle += 1
        return finished

    def try_issue(self, name, group):
        banks = [self.bank_of(*word) for word in group.words]
        owners = [self.access[bank] for bank in banks if bank in self.access]
        if owners:
            self.stalls[owners[0]] += 1
            return False
        for word, bank in zip(group.words, banks):
            if word in self.in_flight:
                raise ScheduleError(f"cycle {self.cycle}: {name} reads {word} before its write-back landed")
            if self.writer is not None and word[0] == self.writer.words[0][0] and word not in self.writer.granted:
                raise ScheduleError(f"cycle {self.cycle}: {name} reads {word} before the writer stored it")
            self.claim(bank, f"{name} read")
            self.in_flight.add(word)
        if self.lag > MAX_READ_TO_WRITE:
            raise ScheduleError(f"{name}: read to write-back takes {self.lag} cycles")
        self.write_backs.setdefault(self.cycle + self.lag, []).extend(group.words)
        return True


def pass_cycles(passes, finished, start):
    cycles = []
    previous = start - 1
    for index, stage in enumerate(passes):
        cycles.append(f"{stage.name} {finished[index] - previous}")
        previous = finished[index]
    return ", ".join(cycles)


def range_pulse(bank_of, multipliers, row, reader_row, writer_phase):
    """One range pulse with the next pulse arriving at full rate and the reader never held."""
    writer = continuous_writer((row + 1) % PULSES, writer_phase, 4 * WORDS)
    reader = continuous_reader(reader_row, 0)
    simulation = Simulation(bank_of, multipliers, writer, reader)
    passes = range_passes(row, multipliers)
    finished = simulation.run(passes)
    if writer.peak > WRITER_BUFFER:
        raise ScheduleError(f"writer buffer holds {writer.peak} words, more than {WRITER_BUFFER}")
    return simulation, passes, finished


def patch_readout(bank_of, multipliers):
    """Azimuth pass, then readout while the next patch arrives at the shortest pulse spacing."""
    simulation = Simulation(bank_of, multipliers)
    passes = azimuth_passes(multipliers)
    finished = simulation.run(passes, boundary_by_block=True)
    azimuth = finished[len(passes) - 1] + 1
    azimuth_stalls = simulation.stalls["write-back"]

    # the next patch may start once the reader has left row 0
    start = azimuth
    first_sample = start + WORDS
    reader = continuous_reader(0, start)
    simulation.reader = reader
    simulation.ownership = True
    simulation.cycle = start
    range_cycles = []
    row = 0
    while reader.next < len(reader.words):
        arrival = first_sample + row * PULSE_SPACING
        writer = continuous_writer(row, arrival, WORDS)
        simulation.writer = writer
        simulation.idle(arrival + 2 * WORDS)
        while writer.next < WORDS:
            simulation.idle(simulation.cycle + 1)
        row_start = simulation.cycle
        range_finished = simulation.run(range_passes(row, multipliers))
        range_cycles.append(range_finished[7] + 1 - row_start)
        if writer.peak > WRITER_BUFFER:
            raise ScheduleError(f"writer buffer holds {writer.peak} words, more than {WRITER_BUFFER}")
        next_arrival = first_sample + (row + 1) * PULSE_SPACING
        while simulation.cycle < next_arrival and reader.next < len(reader.words):
            simulation.idle(simulation.cycle + 1)
        row += 1
    readout_end = reader.granted[reader.words[-1]] + 1
    return azimuth_stalls, passes, finished, azimuth, readout_end, range_cycles, reader


def check(bank_name, multipliers_list, verbose):
    bank_of = BANK_FUNCTIONS[bank_name]
    check_layout(bank_of)
    for multipliers in multipliers_list:
        check_groups(bank_of, range_passes(0, multipliers) + azimuth_passes(multipliers))

    failures = []
    for multipliers in multipliers_list:
        lag = LAG[multipliers]
        worst = None
        for row, reader_row, writer_phase in product([0, 1, 2, 3, 30, 31], [0, 7, 18], [0, 1]):
            result = range_pulse(bank_of, multipliers, row, reader_row, writer_phase)
            total = result[2][7] + 1
            if worst is None or total > worst[0]:
                worst = (total,) + result
        total, simulation, passes, finished = worst
        stalls = simulation.stalls
        print(f"{multipliers} multipliers, lag {lag}: range pulse {total} cycles (bound {RANGE_BOUND[multipliers]}), "
              f"read stalls {sum(stalls.values())} (write-back {stalls['write-back']}, writer {stalls['writer']}), "
              f"writer buffer peak {simulation.writer.peak}, reader stalls {simulation.reader.stalls}")
        if verbose:
            print(f"  {pass_cycles(passes, finished, 0)}")
        if total > RANGE_BOUND[multipliers]:
            failures.append(f"range pulse {total} cycles at {multipliers} multipliers")

        azimuth_stalls, passes, finished, azimuth, readout_end, range_cycles, reader = patch_readout(
            bank_of, multipliers)
        print(f"{multipliers} multipliers, lag {lag}: azimuth pass {azimuth} cycles, read stalls "
              f"{azimuth_stalls}, with readout {readout_end} cycles "
              f"(bound {AZIMUTH_BOUND[multipliers]}), next patch pulses during readout {len(range_cycles)} "
              f"at {min(range_cycles)} to {max(range_cycles)} cycles, reader stalls {reader.stalls}")
        if verbose:
            print(f"  {pass_cycles(passes, finished, 0)}")
        if readout_end > AZIMUTH_BOUND[multipliers]:
            failures.append(f"azimuth and readout {readout_end} cycles at {multipliers} multipliers")
        if max(range_cycles) > RANGE_BOUND[multipliers]:
            failures.append(f"range pulse {max(range_cycles)} cycles during readout at {multipliers} multipliers")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-function", choices=sorted(BANK_FUNCTIONS), default="skewed")
    parser.add_argument("--multipliers", type=int, choices=[2, 3], action="append")
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()
    try:
        failures = check(arguments.bank_function, arguments.multipliers or [3, 2], arguments.verbose)
    except ScheduleError as error:
        failures = [str(error)]
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS bank schedule")
    return 0


if __name__ == "__main__":
    sys.exit(main())
