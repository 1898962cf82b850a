#!/usr/bin/env python3
import argparse
import bisect
import itertools
import math
import random
import re
import sys
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.cpr_model import (CprModel, constants, derotate, distances, pack_symbols, req_commit,  # noqa: E402
                             req_set_decim, req_set_mod, req_set_window, req_status, req_write_coef,
                             unwrap)

CASES = ROOT / "tests" / "cases"
MAX_CYCLES = 65536                       # depth of the vector array in the bench
WRAP_DEGREES_PER_SYMBOL = 10             # derived in tests/README.rst
DRAIN_CYCLES = 40                        # covers the 12-cycle slot and the 32-cycle update latency

QPSK_LEVELS = (-128, 128)
QAM16_LEVELS = (-192, -64, 64, 192)

STATUS_FIELDS = {
    "opcode": (0, 4), "tag": (4, 4), "result": (8, 2), "pending": (10, 6), "C": (16, 6),
    "dropped": (22, 6), "mod": (28, 4), "L": (32, 7), "D": (39, 10), "commit": (49, 1),
}
ACCEPTED, OUT_OF_RANGE, UNKNOWN = 0, 1, 2


def status_fields(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, (low, width) in STATUS_FIELDS.items()}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_symbols(word):
    return [(signed(word >> (20 * s), 10), signed(word >> (20 * s + 10), 10)) for s in range(4)]


def nearest(value, levels):
    return min(levels, key=lambda level: abs(value - level))


def turn(point, degrees):
    angle = math.radians(degrees)
    return (point[0] * math.cos(angle) - point[1] * math.sin(angle),
            point[0] * math.sin(angle) + point[1] * math.cos(angle))


def decide(point, qam):
    levels = QAM16_LEVELS if qam else QPSK_LEVELS
    return (nearest(point[0], levels), nearest(point[1], levels))


def slicer_level(value, qam):
    if not qam:
        return 256 if value >= 0 else -256
    return 384 if value >= 256 else 128 if value >= 0 else -128 if value >= -256 else -384


def lane_distances(point, qam, table):
    i, q = point
    result = []
    for cosine, sine, _ in table:
        x = (i * cosine + q * sine + 256) >> 9
        y = (q * cosine - i * sine + 256) >> 9
        result.append(min((x - slicer_level(x, qam)) ** 2 + (y - slicer_level(y, qam)) ** 2, 65535))
    return result


def axis_solutions(cosine, sine, axis, target, free):
    """Points whose rotated axis value (x for axis 0, y for axis 1) equals target."""
    low, high = target * 512 - 256, target * 512 + 255
    if axis == 0:
        offset = free * sine
        first, last = -((offset - low) // cosine), (high - offset) // cosine
        return [(i, free) for i in range(max(first, -512), min(last, 511) + 1)]
    offset = -free * sine
    first, last = -((offset - low) // cosine), (high - offset) // cosine
    return [(free, q) for q in range(max(first, -512), min(last, 511) + 1)]


def margin_pair(rng, table, qam, lane, first_points, seconds, margin, tries=40):
    """A first symbol from first_points, with an unsaturated distance in lane, and a second one
    from seconds whose summed distances select lane by less than margin."""
    for first in first_points:
        first_distances = lane_distances(first, qam, table)
        if first_distances[lane] >= 65535 or first_distances[lane] - min(first_distances) > 16384:
            continue
        for second, second_distances in rng.sample(seconds, tries):
            sums = [a + b for a, b in zip(first_distances, second_distances)]
            ranked = sorted(sums)
            if sums.index(ranked[0]) == lane and ranked[1] - ranked[0] < margin:
                return first, second
    return None


def rotated(point, lane, axis, table):
    """Axis value of a point in the rotation of lane, before the shift by 9."""
    cosine, sine, _ = table[lane]
    i, q = point
    return (i * cosine + q * sine + 256) if axis == 0 else (q * cosine - i * sine + 256)


def nudged_distance(point, lane, axis, step, qam, table):
    """Distance of lane with one rotated axis value moved by step."""
    x, y = ((rotated(point, lane, a, table) >> 9) for a in (0, 1))
    x, y = (x + step, y) if axis == 0 else (x, y + step)
    return min((x - slicer_level(x, qam)) ** 2 + (y - slicer_level(y, qam)) ** 2, 65535)


class PairFinder:
    """A pool of symbols near the constellation at random angles and anywhere, sorted for each
    lane pair by how much more the loser lane adds than the winner lane."""

    def __init__(self, rng, table, qam):
        size = 600 * len(table)
        levels = QAM16_LEVELS if qam else QPSK_LEVELS
        points = [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(size)]
        for _ in range(size):
            x, y = turn((rng.choice(levels), rng.choice(levels)), rng.uniform(0, 90))
            points.append(tuple(max(-512, min(511, round(v + rng.gauss(0, 15)))) for v in (x, y)))
        self.pool = [(point, lane_distances(point, qam, table)) for point in points]
        rng.shuffle(self.pool)
        self.sorted = {}

    def second(self, first_distances, winner, loser, low, high, accept):
        """A second symbol whose sums with the first put loser behind winner by low to high and
        every other lane behind winner."""
        key = (winner, loser)
        if key not in self.sorted:
            entries = sorted(((d[loser] - d[winner], point, d) for point, d in self.pool), key=lambda e: e[0])
            self.sorted[key] = ([difference for difference, _, _ in entries], entries)
        differences, entries = self.sorted[key]
        offset = first_distances[loser] - first_distances[winner]
        first = bisect.bisect_left(differences, low - offset)
        last = bisect.bisect_right(differences, high - offset)
        for _, point, second_distances in entries[first:last]:
            sums = [a + b for a, b in zip(first_distances, second_distances)]
            if all(total > sums[winner] for lane, total in enumerate(sums) if lane not in key) \
                    and accept(point, second_distances):
                return point
        return None

    def pair(self, winner, loser, low, high, accept_first, accept_second):
        for first, first_distances in self.pool:
            if accept_first(first, first_distances):
                second = self.second(first_distances, winner, loser, low, high, accept_second)
                if second:
                    return first, second
        return None


def near_tie_probes(table, finder):
    """Equal sums for every lane pair, and sums one or two apart with the low bits of the two
    distances set so that a low bit stuck at 0 or 1 in either lane changes the selection.
    Returns the pairs and what they show: ties of two lanes and stuck low bits of one."""
    # (winner, loser, margin, low bit of a lane's distance in both symbols, what it shows)
    cases = []
    for a, b in itertools.combinations(range(len(table)), 2):
        cases += [(a, b, 0, {}, [("tie", a, b)]),
                  (a, b, 1, {b: 1}, [(b, 0)]),
                  (b, a, 2, {a: 1, b: 0}, [(a, 0), (b, 1)]),
                  (a, b, 1, {a: 0}, [(a, 1)])]

    # A lane without a sine term has even rotated values, so its distances are never odd. Cases
    # that would need an odd one, or an odd margin between two sums of known parity, are skipped.
    even_lanes = {lane for lane, (_, sine, _) in enumerate(table) if not sine}
    probes, shown = [], set()
    for winner, loser, margin, bits, shows in cases:
        known = set(bits) | even_lanes
        if any(bits.get(lane) for lane in even_lanes) or (margin % 2 and {winner, loser} <= known):
            continue

        def accept(point, distances):
            return distances[winner] < 65535 and distances[loser] < 65535 and \
                all(distances[lane] % 2 == bit for lane, bit in bits.items())

        pair = finder.pair(winner, loser, margin, margin, accept, accept)
        if pair:
            probes.append(pair)
            shown.update(shows)

    lanes = range(len(table))
    wanted = {("tie", a, b) for a, b in itertools.combinations(lanes, 2)}
    wanted |= {(lane, 0) for lane in lanes if lane not in even_lanes} | {(lane, 1) for lane in lanes}
    return probes, sorted(wanted - shown, key=str)


def rounding_probes(table, qam, finder):
    """First symbols whose rotated value in one lane and axis lies within four of a rounding
    step, paired so that moving that value by one LSB changes the selection. Lanes without a
    sine term round nothing and are left out."""
    lanes = range(len(table))

    def clear(lane):
        return lambda point, _: all(4 <= rotated(point, lane, axis, table) & 511 <= 507 for axis in (0, 1))

    def edge_pair(lane, axis, step):
        for first, first_distances in finder.pool:
            residue = rotated(first, lane, axis, table) & 511
            if first_distances[lane] >= 65535 or not (residue <= 3 if step < 0 else residue >= 508):
                continue
            change = nudged_distance(first, lane, axis, step, qam, table) - first_distances[lane]
            if change > 1:
                pairs = [(lane, loser) for loser in lanes if loser != lane]
            elif change < -1:
                pairs = [(winner, lane) for winner in lanes if winner != lane]
            else:
                continue
            for winner, loser in pairs:
                second = finder.second(first_distances, winner, loser, 1, abs(change) - 1, clear(lane))
                if second:
                    return first, second
        return None

    probes, missing = [], []
    for lane, axis, step in itertools.product(lanes, (0, 1), (-1, 1)):
        if not table[lane][1]:
            continue
        pair = edge_pair(lane, axis, step)
        if pair:
            probes.append(pair)
        else:
            missing.append((lane, axis, step))
    return probes, missing


def selection_probes(rng, table, qam):
    # QPSK gets no threshold probes, because a point near its only threshold saturates the
    # distance of that phase and cannot be selected by a small margin.
    def somewhere(limit):
        return (rng.randint(-limit, limit - 1), rng.randint(-limit, limit - 1))

    seconds = [(point, lane_distances(point, qam, table)) for point in (somewhere(512) for _ in range(2000))]
    targets = [t + offset for t in (-256, 0, 256) for offset in (-2, -1, 1, 2)] if qam else []
    probes = []
    for lane, (cosine, sine, _) in enumerate(table):
        for axis in (0, 1):
            for target in targets:
                free_values = rng.sample(range(-512, 512), 1024)
                line = (point for free in free_values for point in axis_solutions(cosine, sine, axis, target, free))
                probes.append(margin_pair(rng, table, qam, lane, line, seconds, 400))
        for _ in range(12):
            nearby = (somewhere(300) for _ in range(200))
            probes.append(margin_pair(rng, table, qam, lane, nearby, seconds, 32))
    finder = PairFinder(rng, table, qam)
    ties, missing_ties = near_tie_probes(table, finder)
    edges, missing_edges = rounding_probes(table, qam, finder)
    return [probe for probe in probes if probe], ties + edges, missing_ties, missing_edges


def window_centre(length):
    return (length - 1) // 2


def read_num_phases():
    source = ROOT / "rtl" / "cpr.sv"
    if source.exists():
        found = re.search(r"parameter\b[^;=]*\bNUM_PHASES\s*=\s*(\d+)", source.read_text())
        if found:
            return int(found.group(1))
    return None


class Channel:
    def __init__(self, rng, qam=0, phase=(0, 0, 0, 0), rate=(0, 0, 0, 0), noise=(0, 0, 0, 0)):
        self.rng = rng
        self.qam = qam
        self.phase = list(phase)         # degrees
        self.rate = list(rate)           # degrees per symbol
        self.noise = list(noise)         # standard deviation in input LSB

    def pick(self, stream):
        levels = QAM16_LEVELS if (self.qam >> stream) & 1 else QPSK_LEVELS
        return (self.rng.choice(levels), self.rng.choice(levels))

    def transmit(self, points):
        received = []
        for s, point in enumerate(points):
            x, y = turn(point, self.phase[s])
            x += self.rng.gauss(0, self.noise[s])
            y += self.rng.gauss(0, self.noise[s])
            received.append(tuple(max(-512, min(511, round(v))) for v in (x, y)))
            self.phase[s] += self.rate[s]
        return pack_symbols(received)

    def word(self, points=None):
        points = points or [self.pick(s) for s in range(4)]
        return self.transmit(points), points


class Row:
    __slots__ = ("steady", "rst_n", "valid", "kind", "data", "out")

    def __init__(self, rst_n, valid, kind, data, out):
        self.steady = 0
        self.rst_n, self.valid, self.kind, self.data, self.out = rst_n, valid, kind, data, out

    def encode(self):
        inputs = (self.rst_n << 2) | (self.valid << 1) | self.kind
        if self.out is None:
            expect, dm_data, fe_phase = 0, 0, 0
        else:
            out = self.out
            expect = 8 | (int(out.dm_valid) << 2) | (int(out.dm_type) << 1) | int(out.fe_valid)
            dm_data, fe_phase = int(out.dm_data), int(out.fe_phase)
        return f"{self.steady:x}{inputs:x}{self.data:020x}{expect:x}{dm_data:020x}{fe_phase:012x}"


class Run:
    def __init__(self, name, seed, num_phases):
        self.name = name
        self.num_phases = num_phases
        self.rng = random.Random(seed)
        self.model = CprModel(num_phases=num_phases)
        self.rows = []
        self.sent = []                   # (cycle, transmitted points) of every symbol word
        self.idle_noise = False          # drive random eq_data and eq_type while eq_valid is low
        self.tag = 0

    @property
    def now(self):
        return len(self.rows)

    # INPUTS

    def step(self, rst_n=1, valid=0, kind=0, data=0):
        if not valid and self.idle_noise:
            kind = self.rng.getrandbits(1)
            data = self.rng.getrandbits(80)
        out = self.model.step(rst_n, valid, kind, data)
        self.rows.append(Row(rst_n, valid, kind, data, out))
        return self.now - 1

    def idle(self, count):
        for _ in range(count):
            self.step()

    def reset(self, length, channel=None):
        for _ in range(length):
            if channel:
                self.step(rst_n=0, valid=1, data=channel.word()[0])
            else:
                self.step(rst_n=0)
        return self.now

    def start(self):
        self.reset(4)
        self.idle(1)

    def packet(self, word):
        return self.step(valid=1, kind=1, data=word)

    def next_tag(self):
        self.tag = (self.tag + 1) & 15
        return self.tag

    def status(self):
        return self.packet(req_status(self.next_tag()))

    def set_mod(self, bits):
        return self.packet(req_set_mod(bits, self.next_tag()))

    def set_window(self, length):
        return self.packet(req_set_window(length, self.next_tag()))

    def set_decim(self, decimation):
        return self.packet(req_set_decim(decimation, self.next_tag()))

    def write_coef(self, row, column, value):
        return self.packet(req_write_coef(row, column, value, self.next_tag()))

    def commit(self):
        return self.packet(req_commit(self.next_tag()))

    def write_matrix(self, matrix):
        for row in range(4):
            for column in range(4):
                self.write_coef(row, column, matrix[row][column])

    def symbol(self, channel, points=None):
        word, points = channel.word(points)
        cycle = self.step(valid=1, data=word)
        self.sent.append((cycle, points))
        return cycle

    def symbols(self, channel, count, gap=0.0):
        cycles = []
        for _ in range(count):
            while gap and self.rng.random() < gap:
                self.step()
            cycles.append(self.symbol(channel))
        return cycles

    def random_traffic(self, count):
        for _ in range(count):
            choice = self.rng.random()
            if choice < 0.6:
                self.step(valid=1, data=self.rng.getrandbits(80))
            elif choice < 0.75:
                opcode = self.rng.randrange(16)
                operand = self.rng.getrandbits(72)
                if opcode == 2 and self.rng.random() < 0.7:
                    operand = (operand & ~0x7F) | self.rng.randint(8, 63)
                if opcode == 3 and self.rng.random() < 0.7:
                    operand = (operand & ~0x7FF) | self.rng.randint(16, 200)
                self.packet(opcode | (self.next_tag() << 4) | (operand << 8))
            else:
                self.step()

    def finish(self):
        self.idle(DRAIN_CYCLES)

    # OUTPUTS

    def out(self, cycle):
        return self.rows[cycle].out

    def answer(self, cycle):
        out = self.out(cycle + 12)
        check(out is not None and out.dm_valid and out.dm_type, f"no answer for the packet of cycle {cycle}")
        return status_fields(int(out.dm_data))

    def delivered(self, start=0, stop=None):
        found = []
        for cycle in range(start, self.now if stop is None else stop):
            out = self.out(cycle)
            if out is not None and out.dm_valid and not out.dm_type:
                found.append((cycle, unpack_symbols(int(out.dm_data))))
        return found

    def updates(self, start=0, stop=None):
        found = []
        for cycle in range(start, self.now if stop is None else stop):
            out = self.out(cycle)
            if out is not None and out.fe_valid:
                found.append((cycle, [(int(out.fe_phase) >> (12 * c)) & 4095 for c in range(4)]))
        return found

    def symbol_number(self, cycle, since):
        return sum(1 for sent_cycle, _ in self.sent if since <= sent_cycle < cycle)

    def write(self, folder=CASES):
        check(self.now < MAX_CYCLES, f"{self.now} cycles do not fit the bench")
        lines = ["// generated by tests/gen_cases.py from model/cpr_model.py, do not edit"]
        lines += [row.encode() for row in self.rows]
        lines.append("8" + "0" * 54)
        (folder / f"{self.name}.hex").write_text("\n".join(lines) + "\n")


class CaseError(Exception):
    pass


def check(condition, message):
    if not condition:
        raise CaseError(message)


def random_matrix(rng, low=-1024, high=1023):
    return [[rng.randint(low, high) for _ in range(4)] for _ in range(4)]


def mark_steady_state(run, first_symbol, last_symbol, centre):
    for cycle in range(first_symbol + 12 + centre, last_symbol + 13):
        run.rows[cycle].steady = 1


def check_decisions(run, qam, start, skip=()):
    delivered = run.delivered(start)
    errors = 0
    for number, (_, symbols) in enumerate(delivered):
        if number in skip:
            continue
        points = run.sent[number][1]
        for s in range(4):
            if decide(symbols[s], (qam >> s) & 1) != points[s]:
                errors += 1
    return errors, len(delivered)


# RUNS

def build_workload(run):
    run.start()
    run.set_mod(0b0101)
    run.set_window(32)
    run.set_decim(16)
    run.write_matrix(random_matrix(run.rng))
    run.commit()

    channel = Channel(run.rng, qam=0b0101, phase=(3, -7, 20, 40), rate=(0.01, -0.02, 0.005, 0.03),
                      noise=(4, 6, 4, 6))
    cycles = run.symbols(channel, 3000)
    run.finish()

    mark_steady_state(run, cycles[0], cycles[-1], window_centre(32))
    measured = [row for row in run.rows if row.steady]
    slots = sum(1 for row in measured if row.out.dm_valid and not row.out.dm_type)
    check(slots == len(measured), f"{slots} symbol slots in {len(measured)} steady-state cycles")
    errors, count = check_decisions(run, 0b0101, cycles[0])
    check(errors < count * 4 // 100, f"{errors} wrong decisions in {count} symbol words")


def build_phase_wrap(run):
    run.start()
    run.set_mod(0b1010)
    run.set_window(16)
    run.set_decim(16)
    run.write_matrix([[512, 512, 0, 0],
                      [1024, 0, 0, 0],
                      [0, 1024, 0, 0],
                      [0, 0, 1, 1]])
    run.commit()

    # Streams 2 and 3 turn at equal and opposite rates and reverse halfway, so their sum stays
    # near zero only when both turn counts step right in both directions.
    channel = Channel(run.rng, qam=0b1010, rate=(0, 0, 360 / 320, -360 / 320), noise=(3, 2, 3, 2))
    start = run.now
    for number in range(1600):
        swing = 20 * math.sin(2 * math.pi * number / 800)
        channel.phase[0], channel.phase[1] = swing, -swing
        if number == 800:
            channel.rate[2], channel.rate[3] = channel.rate[3], channel.rate[2]
        run.symbol(channel)
    run.finish()

    straddles = 0
    for cycle, phases in run.updates(start + 32):
        first, second = signed(phases[1], 12), signed(phases[2], 12)
        straddles += first * second < 0
        check(phases[0] == (first + second + 1) >> 1 & 4095,
              f"update at cycle {cycle}: mean of streams 0 and 1 is {phases[0]}, not of {first} and {second}")
        check(abs(signed(phases[3], 12)) <= 1, f"update at cycle {cycle}: sum of streams 2 and 3 is {phases[3]}")
    check(straddles >= 20, f"streams 0 and 1 straddle the wrap in only {straddles} updates")
    check(abs(channel.rate[2]) * 800 >= 2 * 360, "stream 2 turns fewer than twice each way")
    errors, count = check_decisions(run, 0b1010, start)
    check(errors < count * 2 // 100, f"{errors} wrong decisions in {count} symbol words")

    # TURN COUNT WRAP
    # After a reset every stream turns 1024 times at the fastest rate that the shortest window
    # follows, streams 0 and 2 up and 1 and 3 down, so each turn count runs through all its
    # values and wraps. Unit coefficients of 1/1024 put 4t + q of each stream on fe_phase.
    run.reset(2)
    run.idle(1)
    run.set_window(8)
    run.set_decim(16)
    run.write_matrix([[1 if column == row else 0 for column in range(4)] for row in range(4)])
    run.commit()

    rate = WRAP_DEGREES_PER_SYMBOL
    channel = Channel(run.rng, rate=(rate, -rate, rate, -rate), noise=(3, 3, 3, 3))
    start = run.now
    first = len(run.sent)
    seen = [set() for _ in range(4)]
    wraps = [0] * 4
    for _ in range(1024 * 360 // rate + 8):
        before = list(run.model.turns)
        run.symbol(channel)
        for s, turns in enumerate(run.model.turns):
            seen[s].add(turns)
            wraps[s] += (before[s], turns) == ((1023, 0) if channel.rate[s] > 0 else (0, 1023))
    run.finish()

    for s in range(4):
        check(len(seen[s]) == 1024, f"the turn count of stream {s} takes only {len(seen[s])} values")
        check(wraps[s] > 0, f"the turn count of stream {s} never wraps")

    # The window of the boundary symbol is centred 3.5 symbols before it.
    numbers = {cycle: number for number, (cycle, _) in enumerate(run.sent[first:])}
    for cycle, phases in run.updates(start):
        number = numbers[cycle - 32]
        for s in range(4):
            quarters = round(channel.rate[s] * (number - 3.5) / 90)
            check(abs(signed(phases[s] - quarters, 12)) <= 1,
                  f"update at cycle {cycle}: stream {s} reads {phases[s]} quarter turns, the transmitter {quarters}")
    delivered = run.delivered(start)
    errors = sum(decide(symbols[s], 0) != run.sent[first + number][1][s]
                 for number, (_, symbols) in enumerate(delivered) for s in range(4))
    expected = len(run.sent) - first - window_centre(8)
    check(len(delivered) == expected and not errors,
          f"{errors} wrong decisions in {len(delivered)} of {expected} symbol words after the reset")


def build_reset_random_start(run):
    run.idle_noise = True
    run.start()
    channel = Channel(run.rng, noise=(5, 5, 5, 5), phase=(10, -30, 50, 80))

    for length in (300, 450, 200):
        run.set_decim(16)
        run.write_matrix(random_matrix(run.rng))
        run.commit()
        run.symbols(channel, 20)
        run.write_matrix(random_matrix(run.rng))
        run.commit()
        run.random_traffic(length)

        run.reset(2)
        resumed = run.now
        run.idle(1)
        run.symbols(channel, 40)
        probe = run.status()
        run.symbols(channel, 30)
        run.commit()
        run.symbols(channel, 130)

        fields = run.answer(probe)
        check((fields["L"], fields["D"], fields["mod"], fields["commit"]) == (32, 64, 0, 0),
              f"settings after the reset at {resumed}: {fields}")
        updates = run.updates(resumed + 3, run.now)
        check(len(updates) >= 2 and all(phases == [0, 0, 0, 0] for _, phases in updates),
              f"updates after the reset at {resumed} are {updates}")
        first = run.delivered(resumed + 3)[0][0]
        check(run.symbol_number(first - 12, resumed) == 15, f"first symbol slot at cycle {first}")
    run.finish()


def build_window_change(run):
    run.start()
    channel = Channel(run.rng, qam=0b0011, phase=(8, 25, -12, 33), rate=(0.02, 0, -0.03, 0), noise=(3, 4, 3, 4))
    run.set_mod(0b0011)
    answers = []

    run.set_window(8)
    run.symbols(channel, 200)
    answers.append((run.set_window(63), 0))
    run.symbols(channel, 200)
    answers.append((run.set_window(8), 28))
    run.symbols(channel, 150)
    answers.append((run.set_window(63), 0))
    run.symbols(channel, 10)
    answers.append((run.set_window(8), 10))
    run.symbols(channel, 120)

    run.reset(2)
    run.idle(1)
    run.set_mod(0b0011)
    run.symbols(channel, 20)
    answers.append((run.set_window(63), 0))
    run.symbols(channel, 25)
    answers.append((run.set_window(8), 28))
    run.symbols(channel, 40)
    answers.append((run.set_window(63), 0))
    run.symbols(channel, 200)
    run.finish()

    for cycle, dropped in answers:
        fields = run.answer(cycle)
        check(fields["result"] == ACCEPTED and fields["dropped"] == dropped,
              f"window answer of cycle {cycle}: {fields}, expected {dropped} dropped")

    grow = answers[0][0]
    gap = [run.out(cycle + 12).dm_valid for cycle, _ in run.sent if grow < cycle][:28]
    check(not any(gap), "symbol slots after the change from 8 to 63 are not empty")


def build_first_output(run):
    channel = Channel(run.rng, qam=0b0110, phase=(0, 0, 0, 0))
    run.start()
    for length in (8, 63, None, 8, 63):
        run.set_mod(0b0110)
        if length:
            run.set_window(length)
        resumed = run.now
        first_sent = len(run.sent)
        run.symbols(channel, (length or 32) + 60)
        first, symbols = run.delivered(resumed)[0]
        number = run.symbol_number(first - 12, resumed)
        check(number == window_centre(length or 32), f"first symbol at L = {length} in the slot of symbol {number}")
        sent = run.sent[first_sent][1]
        check(symbols == sent, f"first delivered word {symbols} differs from {sent}")
        run.reset(3 if length == 63 else 2)
        run.idle(1)
    run.finish()


def build_setting_edges(run):
    run.idle_noise = True
    run.start()
    channel = Channel(run.rng, qam=0b1001, phase=(-5, 15, 30, 0), noise=(3, 3, 3, 3))
    run.write_matrix(random_matrix(run.rng))
    run.commit()
    expected = []

    def request(word, result):
        expected.append((run.packet(word), word & 15, result))

    def garbage(word, low_bit):
        return word | (run.rng.getrandbits(80 - low_bit) << low_bit)

    request(req_status(run.next_tag()), ACCEPTED)
    for length, result in ((7, OUT_OF_RANGE), (8, ACCEPTED), (0, OUT_OF_RANGE), (127, OUT_OF_RANGE)):
        request(garbage(req_set_window(length, run.next_tag()), 15), result)
        run.symbols(channel, 30)
    for length, result in ((64, OUT_OF_RANGE), (63, ACCEPTED)):
        request(garbage(req_set_window(length, run.next_tag()), 15), result)
        run.symbols(channel, 70)

    request(garbage(req_set_decim(16, run.next_tag()), 19), ACCEPTED)
    run.symbols(channel, 20)
    request(req_set_decim(15, run.next_tag()), OUT_OF_RANGE)
    run.symbols(channel, 40)
    for decimation in (0, 2047):
        request(req_set_decim(decimation, run.next_tag()), OUT_OF_RANGE)
    run.symbols(channel, 10)
    request(garbage(req_set_decim(1023, run.next_tag()), 19), ACCEPTED)
    boundary_start = run.now
    run.symbols(channel, 500, gap=0.02)
    request(req_set_decim(1024, run.next_tag()), OUT_OF_RANGE)
    run.symbols(channel, 530)

    request(garbage(req_set_mod(0b0110, run.next_tag()), 12), ACCEPTED)
    channel.qam = 0b0110
    run.symbols(channel, 40)
    for opcode in range(6, 16):
        request(garbage(opcode | (run.next_tag() << 4), 8), UNKNOWN)
        run.symbols(channel, run.rng.randint(0, 3))
    request(garbage(req_status(run.next_tag()), 8), ACCEPTED)
    request(garbage(req_write_coef(2, 1, -2048, run.next_tag()), 28) | run.rng.getrandbits(4) << 12, ACCEPTED)
    request(garbage(req_commit(run.next_tag()), 8), ACCEPTED)
    run.symbols(channel, 40)
    run.finish()

    for cycle, opcode, result in expected:
        fields = run.answer(cycle)
        check(fields["opcode"] == opcode and fields["result"] == result,
              f"answer of cycle {cycle}: {fields}, expected result {result}")
    updates = run.updates(boundary_start + 32)
    check(bool(updates) and run.symbol_number(updates[0][0] - 32, boundary_start) == 1022,
          "the update of the 1023-symbol period is not at symbol 1022")


def build_modulation(run):
    grid = 90.0 * (run.num_phases // 4) / run.num_phases
    channel = Channel(run.rng, phase=(grid, grid, grid, grid))
    run.start()
    changes = []

    def change(bits):
        changes.append((run.set_mod(bits), channel.qam, bits))
        channel.qam = bits

    run.set_window(63)
    run.symbols(channel, 120)
    change(0b1111)
    run.symbols(channel, 100)
    change(0b0101)
    run.symbols(channel, 80)
    run.set_window(8)
    run.symbols(channel, 20)
    change(0b1010)
    run.symbols(channel, 30)
    run.set_window(32)
    run.symbols(channel, 60)
    change(0b0000)
    run.symbols(channel, 60)

    run.set_window(63)
    run.symbols(channel, 10)
    change(0b1100)
    run.symbols(channel, 90)
    change(0b0011)
    run.symbols(channel, 5)
    run.set_window(8)
    run.symbols(channel, 40)
    run.set_window(63)
    run.symbols(channel, 50)
    change(0b1001)
    run.symbols(channel, 12)
    run.set_window(20)
    run.symbols(channel, 60)

    # Drops smaller than, equal to and larger than the old symbols still pending
    run.set_window(63)
    run.symbols(channel, 40)
    change(0b0110)
    run.symbols(channel, 5)
    run.set_window(40)
    run.symbols(channel, 6)
    run.set_window(16)
    run.symbols(channel, 30)
    run.set_window(63)
    run.symbols(channel, 40)
    change(0b1111)
    run.symbols(channel, 3)
    run.set_window(8)
    run.symbols(channel, 20)
    run.set_window(63)
    run.symbols(channel, 40)
    change(0b0000)
    run.set_window(20)
    run.symbols(channel, 40)
    run.finish()

    # Every symbol that leaves the delay line after an answer, delivered or dropped, counts
    # against its pending count, and drops take the oldest first. The symbols delivered after
    # that count, up to the answer of the next change, must carry the new setting.
    windows = {cycle: run.answer(cycle) for cycle, row in enumerate(run.rows)
               if row.valid and row.kind and row.data & 15 == 2 and cycle + 12 < run.now}
    partial = exact = 0
    for index, (cycle, old, new) in enumerate(changes):
        stop = changes[index + 1][0] + 13 if index + 1 < len(changes) else run.now
        remaining = run.answer(cycle)["pending"]
        streams = [s for s in range(4) if ((old ^ new) >> s) & 1]
        for slot in range(cycle + 13, stop):
            if slot - 12 in windows:
                dropped = windows[slot - 12]["dropped"]
                partial += 0 < dropped < remaining
                exact += 0 < dropped == remaining
                remaining = max(0, remaining - dropped)
            out = run.out(slot)
            if not out.dm_valid or out.dm_type:
                continue
            symbols = unpack_symbols(int(out.dm_data))
            bits = old if remaining else new
            for s in streams:
                magnitudes = {nearest(abs(v), (64, 128, 192)) for v in symbols[s]}
                looks_qam = magnitudes != {128}
                check(looks_qam == bool((bits >> s) & 1),
                      f"slot {slot}, stream {s}: constellation does not match the pending count of cycle {cycle}")
            remaining = max(0, remaining - 1)
        check(remaining == 0, f"the old setting of cycle {cycle} is still pending at the end")
    check(partial >= 1 and exact >= 1, f"{partial} drops inside and {exact} at the end of the old symbols")


def build_packets_gaps(run):
    run.idle_noise = True
    run.start()
    channel = Channel(run.rng, qam=0b0110, phase=(12, -3, 40, 70), rate=(0, 0.02, 0, -0.01), noise=(4, 3, 4, 3))
    bursts = []

    def burst(*words):
        cycles = [run.packet(word) for word in words]
        bursts.append(cycles)

    tag = run.next_tag
    burst(req_set_mod(0b0110, tag()), req_set_window(12, tag()), req_set_decim(16, tag()))
    run.symbols(channel, 60, gap=0.3)
    burst(*[req_write_coef(r, c, run.rng.randint(-2048, 2047), tag()) for r in range(4) for c in range(4)],
          req_commit(tag()), req_commit(tag()), req_status(tag()))
    run.symbols(channel, 80, gap=0.3)
    burst(req_set_window(40, tag()), req_set_window(40, tag()), req_status(tag()))
    run.symbols(channel, 70, gap=0.2)
    burst(req_set_mod(0b1111, tag()), req_set_mod(0b0110, tag()), req_set_window(9, tag()),
          req_set_window(7, tag()), req_set_window(50, tag()))
    run.symbols(channel, 100, gap=0.4)
    burst(req_set_decim(20, tag()), req_set_decim(16, tag()), req_write_coef(3, 3, 2047, tag()), req_commit(tag()))
    run.symbols(channel, 120, gap=0.1)

    for first in (req_set_window(8, tag()), req_set_mod(0b1001, tag()), req_status(tag())):
        run.reset(2)
        run.idle(1)
        channel.qam = 0b1001 if first & 15 == 1 else 0
        burst(first, req_set_decim(16, tag()), req_commit(tag()))
        run.symbols(channel, 80, gap=0.25)
        burst(req_set_window(63, tag()), req_set_window(8, tag()))
        run.symbols(channel, 60, gap=0.25)
    run.finish()

    for cycles in bursts:
        answers = [run.answer(cycle) for cycle in cycles]
        check([fields["tag"] for fields in answers] == [run.rows[c].data >> 4 & 15 for c in cycles],
              f"answers of the burst at cycle {cycles[0]} out of order")


def build_resets(run):
    run.idle_noise = True
    run.start()
    channel = Channel(run.rng, phase=(20, -20, 5, 60), rate=(0.05, -0.05, 0, 0), noise=(3, 3, 3, 3))
    ignored, accepted, kept, lost = [], [], [], []

    def setup():
        run.set_decim(16)
        run.write_matrix(random_matrix(run.rng))
        run.commit()

    def after_reset(first_word=None):
        if first_word is None:
            ignored.append(run.symbol(channel))
        else:
            ignored.append(run.packet(first_word))
        accepted.append(run.status())

    run.idle(20)
    run.reset(2)
    after_reset(req_set_window(8, run.next_tag()))
    run.idle(20)

    setup()
    run.symbols(channel, 100)
    run.reset(2, channel)
    after_reset(req_set_window(8, run.next_tag()))
    run.symbols(channel, 60, gap=0.2)

    run.reset(9, channel)
    after_reset()
    run.symbols(channel, 50, gap=0.2)

    run.reset(2)
    run.idle(1)
    run.reset(2)
    after_reset(req_set_mod(0b1111, run.next_tag()))
    run.symbols(channel, 30)
    run.reset(2)
    run.idle(1)
    lost.append(run.status())
    run.reset(2)
    after_reset()
    run.symbols(channel, 40)

    for offset in (1, 5, 9, 10, 11, 12):
        run.symbols(channel, 20)
        packet = run.status()
        run.symbols(channel, offset - 1)
        (kept if offset >= 10 else lost).append(packet)
        run.reset(2 + offset % 3)
        after_reset(req_commit(run.next_tag()))
        run.symbols(channel, 20, gap=0.1)

    for offset in (28, 29, 30, 31):
        setup()
        run.symbols(channel, 15)
        boundary = run.symbol(channel)
        run.symbols(channel, offset - 1)
        run.reset(2)
        after_reset(req_set_decim(16, run.next_tag()))
        run.symbols(channel, 30)
        update = run.out(boundary + 32).fe_valid
        check(bool(update) == (offset >= 30), f"update of the boundary at cycle {boundary}, reset {offset} later")
    run.finish()

    for cycle in ignored:
        check(not run.out(cycle + 12).dm_valid, f"the word of cycle {cycle} after a reset has a slot")
    for cycle in accepted + kept:
        run.answer(cycle)
    for cycle in lost:
        check(not run.out(cycle + 12).dm_valid, f"the answer of cycle {cycle} survives the reset")
    for cycle in accepted[:2]:
        check(run.answer(cycle)["L"] == 32, f"a window request ignored after a reset took effect ({cycle})")


def build_coefficient_resets(run):
    run.idle_noise = True
    run.start()
    channel = Channel(run.rng, phase=(25, -35, 40, -25), noise=(3, 3, 3, 3))

    # A coefficient write 1 to 12 cycles before a reset is lost with both banks: a commit after
    # the reset gives zero corrections. The same write after the reset then shows in its row.
    for offset in range(1, 13):
        run.symbols(channel, 20)
        row, column = run.rng.randrange(4), run.rng.randrange(4)
        value = run.rng.choice((-1, 1)) * run.rng.randint(1024, 2047)
        run.write_coef(row, column, value)
        run.symbols(channel, offset - 1)
        run.reset(2 + offset % 3, channel if offset % 2 else None)
        resumed = run.now
        ignored = run.write_coef(row, column, value)
        run.set_decim(16)
        run.commit()
        run.symbols(channel, 40)
        written = run.write_coef(row, column, value)
        run.commit()
        run.symbols(channel, 70)
        check(not run.out(ignored + 12).dm_valid, f"the write of cycle {ignored}, first after a reset, has a slot")
        cleared = run.updates(resumed + 3, written + 32)
        check(len(cleared) >= 2 and all(phases == [0, 0, 0, 0] for _, phases in cleared),
              f"updates after the reset at {resumed}, {offset} cycles after a write, are {cleared}")
        shown = run.updates(written + 34, run.now)
        check(shown and all(phases[row] != 0 for _, phases in shown),
              f"the write of A[{row}][{column}] after the reset at {resumed} gives the updates {shown}")
    run.finish()


def unwrap_edges(num_phases):
    """Base lane and the two lanes above it whose phase differences are the largest one that
    keeps the quadrant and the smallest one that steps it."""
    phases = [phase for _, _, phase in constants(num_phases)]
    differences = [high - low for low in phases for high in phases if high > low]
    keep = max(d for d in differences if d <= 512)
    step = min(d for d in differences if d > 512)
    for base in sorted(range(num_phases), key=lambda k: k == 0):
        if phases[base] + keep in phases and phases[base] + step in phases:
            return base, phases.index(phases[base] + keep), phases.index(phases[base] + step)
    return None


def build_quadrant_tie(run):
    lanes = unwrap_edges(run.num_phases)
    check(lanes is not None, f"no test phase has both unwrap edges above it at NUM_PHASES = {run.num_phases}")
    base, keep, step = lanes
    table = constants(run.num_phases)
    degrees = 90 / run.num_phases
    home = table[base][2]
    edge = {keep: table[keep][2] - home, step: table[step][2] - home}

    # The transmitter turns by less than half a quarter turn either way, so the unwrap must land
    # on the quadrant that decides the excursion symbols right.
    transmitted = {keep: keep * degrees, step: step * degrees - 90}
    unwrapped = {keep: table[keep][2], step: 3 * 1024 + table[step][2]}

    run.start()
    run.set_mod(0b1111)
    run.set_window(8)
    run.set_decim(16)
    run.write_matrix([[1 if column == row else 1024 if column == (row + 1) % 4 else 0 for column in range(4)]
                      for row in range(4)])
    run.commit()
    channel = Channel(run.rng, qam=0b1111, phase=(base * degrees,) * 4, noise=(2, 2, 2, 2))
    start = run.now
    targets_of = []

    def transmit(stream, phases):
        points = [channel.pick(stream) for _ in phases]
        received = []
        for point, phase in zip(points, phases):
            x, y = turn(point, phase)
            received.append(tuple(max(-512, min(511, round(v + run.rng.gauss(0, 2)))) for v in (x, y)))
        return received, points

    # The stream's own window of eight, replayed with the model's arithmetic
    def phase_path(stream, received):
        earlier = [unpack_symbols(run.rows[cycle].data)[stream] for cycle, _ in run.sent[-7:]]
        window = deque((distances(i, q, 1, table) for i, q in earlier), maxlen=8)
        phase, turns = run.model.phases[stream], run.model.turns[stream]
        path = [phase]
        for i, q in received:
            window.append(distances(i, q, 1, table))
            sums = [sum(column) for column in zip(*window)]
            phase, turns = unwrap(phase, turns, table[sums.index(min(sums))][2])
            if path[-1] != phase:
                path.append(phase)
        return path

    for _ in range(30):
        run.symbol(channel)
        targets_of.append(None)

    # Each stream's excursion is drawn together with the ordinary stretch behind it and kept
    # only if the stream jumps straight to its target and straight back. Mixed windows can
    # otherwise pass through a lane in between, and the jump would no longer sit at the edge.
    excursions = []
    while len(run.sent) < 1450:
        targets = [run.rng.choice((keep, step)) for _ in range(4)]
        length = run.rng.randint(8, 14)
        rest = run.rng.randint(16, 30)
        phases = [[transmitted[target]] * length + [base * degrees] * rest for target in targets]
        streams = []
        for s in range(4):
            for _ in range(1000):
                received, points = transmit(s, phases[s])
                if phase_path(s, received) == [home, unwrapped[targets[s]], home]:
                    break
            else:
                raise CaseError(f"no straight excursion by {edge[targets[s]]} in 1000 draws")
            streams.append((received, points))
        excursions.append(targets)
        for number in range(len(phases[0])):
            symbols = [streams[s][0][number] for s in range(4)]
            points = [streams[s][1][number] for s in range(4)]
            run.sent.append((run.step(valid=1, data=pack_symbols(symbols)), points))
            targets_of.append(targets if number < length else None)
    run.finish()

    for jump in (keep, step):
        count = min(sum(targets[s] == jump for targets in excursions) for s in range(4))
        check(count >= 12, f"only {count} excursions by {edge[jump]} in some stream")

    # The window of delivered symbol n ends at symbol n + 3 when L = 8.
    delivered = [symbols for _, symbols in run.delivered(start)]
    ordinary, excursion = [], []
    for n in range(4, min(len(delivered), len(targets_of) - 3)):
        window = targets_of[n - 4:n + 4]
        if not any(window):
            ordinary.append(n)
        elif all(targets == window[0] for targets in window):
            excursion.append(n)

    def rule_quadrant(delta):
        return 3 if delta > 512 else 1 if delta < -512 else 0

    def expected(n):
        received = unpack_symbols(run.rows[run.sent[n][0]].data)
        result = []
        for (i, q), target in zip(received, targets_of[n]):
            cosine, sine, _ = table[target]
            result.append(derotate(i, q, rule_quadrant(edge[target]), cosine, sine))
        return result

    slipped = [n for n in ordinary + excursion if [decide(point, True) for point in delivered[n]] != run.sent[n][1]]
    check(len(ordinary) >= 500 and not slipped,
          f"{len(slipped)} of {len(ordinary) + len(excursion)} windows decide wrongly, first at symbol {slipped[:1]}")
    wrong = [n for n in excursion if delivered[n] != expected(n)]
    check(len(excursion) >= 100 and not wrong,
          f"{len(wrong)} of {len(excursion)} excursion windows not derotated in the quadrant of the unwrap rule")


def build_coefficients_decimation(run):
    run.start()
    channel = Channel(run.rng, qam=0b0100, phase=(0, 30, 60, -30), rate=(0.9, -0.7, 0.3, 0), noise=(2, 2, 2, 2))
    run.set_window(8)
    run.set_decim(16)
    probes = []

    def probe(expected):
        probes.append((run.status(), expected))

    run.write_matrix(random_matrix(run.rng, -2048, 2047))
    run.symbols(channel, 20)
    run.commit()
    probe(1)
    run.write_coef(0, 0, 2047)
    run.write_coef(3, 2, -2048)
    run.commit()
    probe(1)
    run.symbols(channel, 12)
    probe(0)
    run.symbols(channel, 16)

    run.write_coef(1, 1, 1000)
    run.symbols(channel, 32)
    run.commit()
    run.symbols(channel, 15)
    run.write_coef(2, 3, -1)
    probe(1)
    run.symbols(channel, 1)
    probe(0)
    run.symbols(channel, 20)

    run.set_decim(20)
    run.symbols(channel, 50)
    run.set_decim(20)
    run.symbols(channel, 7)
    run.set_decim(15)
    run.symbols(channel, 40)
    run.set_decim(1024)
    run.symbols(channel, 30)
    run.write_matrix(random_matrix(run.rng, -2048, 2047))
    run.commit()
    run.set_decim(17)
    run.symbols(channel, 16)
    run.set_decim(33)
    run.commit()
    run.write_coef(0, 3, 777)
    run.symbols(channel, 200)
    run.symbols(channel, 120, gap=0.3)
    run.finish()

    for cycle, expected in probes:
        check(run.answer(cycle)["commit"] == expected, f"commit pending at cycle {cycle} is not {expected}")
    check(len(run.updates()) >= 15, "too few mapper updates")


def build_extremes(run):
    run.idle_noise = True
    run.start()
    run.set_decim(16)
    run.write_matrix([[1 if row == column else 0 for column in range(4)] for row in range(4)])
    run.commit()
    channel = Channel(run.rng)

    def send(count, source):
        for _ in range(count):
            symbols = [source(s) for s in range(4)]
            run.sent.append((run.step(valid=1, data=pack_symbols(symbols)), symbols))

    full_scale = lambda s: (run.rng.choice((-512, 511, -511, 510)), run.rng.choice((-512, 511, -1, 0)))
    uniform = lambda s: (run.rng.randint(-512, 511), run.rng.randint(-512, 511))
    edges = (0, -1, 1, 127, 128, 129, -128, -129, -127, 64, -64, 63)
    thresholds = lambda s: (run.rng.choice(edges), run.rng.choice(edges))
    zero = lambda s: (0, 0)

    run.set_window(63)
    send(100, full_scale)
    send(80, zero)
    send(150, uniform)
    run.set_window(8)
    send(150, uniform)
    send(60, thresholds)
    run.set_mod(0b1111)
    send(60, thresholds)
    run.set_mod(0b0101)
    send(100, uniform)
    run.set_window(63)
    send(70, lambda s: (-512, -512))
    send(40, lambda s: (511, -512))
    run.set_window(33)
    send(150, uniform)
    # Three turns each way, so that every turn count takes at least four values from any start
    run.set_window(8)
    channel.rate = [5, -5, 5, -5]
    run.symbols(channel, 216)
    channel.rate = [-5, 5, -5, 5]
    run.symbols(channel, 216)

    # A window-length request before every pair of words restarts the sums, so each selection
    # rests on two symbols alone. Each pair puts one test phase ahead by a small margin, many of
    # them with a slicer threshold of that phase in the first symbol. Further pairs tie two
    # phases or part them by one or two, and others sit on a rounding step of the rotation.
    table = constants(run.num_phases)
    for qam in (0, 0b1111):
        run.set_mod(qam)
        margins, exact, missing_ties, missing_edges = selection_probes(run.rng, table, qam)
        if qam:
            check(not missing_ties, f"16-QAM has no pair for {missing_ties} (lane ties, and lanes with stuck low bits)")
            check(not missing_edges, f"16-QAM has no pair for the rounding steps (lane, axis, step) {missing_edges}")
        probes = margins + exact
        streams = [run.rng.sample(probes, len(probes)) for _ in range(4)]
        for number in range(len(probes)):
            run.set_window(8)
            for index in (0, 1):
                symbols = [stream[number][index] for stream in streams]
                run.sent.append((run.step(valid=1, data=pack_symbols(symbols)), symbols))
    run.finish()

    values = {v for _, symbols in run.delivered() for point in symbols for v in point}
    check(-512 in values and 511 in values, "the derotator never saturates")
    # With unit coefficients of 1/1024 each correction reads 4 t + q of its stream, rounded.
    for stream in range(4):
        steps = {signed(phases[stream], 12) >> 2 for _, phases in run.updates()}
        check(len(steps) >= 4, f"the turn count of stream {stream} takes only the values {steps}")


RUNS = [
    ("workload", 11, build_workload),
    ("phase_wrap", 12, build_phase_wrap),
    ("reset_random_start", 13, build_reset_random_start),
    ("window_change", 14, build_window_change),
    ("first_output", 15, build_first_output),
    ("setting_edges", 16, build_setting_edges),
    ("modulation", 17, build_modulation),
    ("packets_gaps", 18, build_packets_gaps),
    ("resets", 19, build_resets),
    ("quadrant_tie", 20, build_quadrant_tie),
    ("coefficients_decimation", 21, build_coefficients_decimation),
    ("extremes", 22, build_extremes),
    ("coefficient_resets", 23, build_coefficient_resets),
]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vector files from the reference model.")
    parser.add_argument("--num-phases", type=int, default=read_num_phases(),
                        help="default: the parameter default in rtl/cpr.sv")
    parser.add_argument("--out", type=Path, default=CASES, help="folder of the vector files (default: tests/cases)")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    args = parser.parse_args()

    if args.num_phases is None:
        parser.error("no NUM_PHASES default found in rtl/cpr.sv, give --num-phases")
    if not 6 <= args.num_phases <= 12:
        parser.error(f"NUM_PHASES = {args.num_phases} is outside 6 to 12")

    names = [name for name, _, _ in RUNS]
    unknown = set(args.runs) - set(names)
    if unknown:
        parser.error(f"unknown runs: {', '.join(sorted(unknown))}")

    args.out.mkdir(parents=True, exist_ok=True)
    failed = 0
    print(f"NUM_PHASES = {args.num_phases}")
    for name, seed, build in RUNS:
        if args.runs and name not in args.runs:
            continue
        run = Run(name, seed, args.num_phases)
        try:
            build(run)
        except CaseError as error:
            print(f"{name:24} FAILED: {error}")
            failed += 1
            continue
        run.write(args.out)
        slots = sum(1 for row in run.rows if row.out is not None and row.out.dm_valid)
        updates = sum(1 for row in run.rows if row.out is not None and row.out.fe_valid)
        print(f"{name:24} {run.now:6} cycles {len(run.sent):6} symbol words {slots:6} slots {updates:4} updates")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
