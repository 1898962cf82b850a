import math
import sys
from pathlib import Path

import pytest

# Put the repository root on the path so that a plain pytest run finds the model package.
sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.cpr_model import (EMPTY, CprModel, ResetError, constants, decode_status, derotate,
                             distances, fe_correction, pack_symbols, req_commit, req_raw,
                             req_set_decim, req_set_mod, req_set_window, req_status,
                             req_write_coef, unpack_phases, unpack_symbols, unwrap)


# BENCH

class Bench:
    def __init__(self, num_phases=8):
        self.model = CprModel(num_phases)
        self.outputs = []

    def drive(self, rst_n=1, valid=0, kind=0, data=0):
        cycle = len(self.outputs)
        self.outputs.append(self.model.step(rst_n, valid, kind, data))
        return cycle

    def reset(self, low=2):
        for _ in range(low):
            self.drive(rst_n=0)
        self.drive()

    def symbol(self, symbols):
        return self.drive(1, 1, 0, pack_symbols(symbols))

    def packet(self, word):
        return self.drive(1, 1, 1, word)

    def at(self, cycle):
        while len(self.outputs) <= cycle:
            self.drive()
        return self.outputs[cycle]

    def slot(self, cycle):
        return self.at(cycle + 12)

    def symbols_out(self, cycle):
        slot = self.slot(cycle)
        assert slot.dm_valid == 1 and slot.dm_type == 0
        return unpack_symbols(slot.dm_data)

    def answer(self, cycle):
        slot = self.slot(cycle)
        assert slot.dm_valid == 1 and slot.dm_type == 1
        return decode_status(slot.dm_data)


def marked(n):
    return [(120 + n % 16, 128), (120 + n // 16 % 16, 128), (128, -128), (-128, 128)]


def rotated(k, num_phases=8, point=(128, 128)):
    angle = k * math.pi / (2 * num_phases)
    i, q = point
    return (round(i * math.cos(angle) - q * math.sin(angle)),
            round(i * math.sin(angle) + q * math.cos(angle)))


def mapper_bench(row_values, stream_symbols, count=16):
    bench = Bench()
    bench.reset()
    bench.packet(req_set_decim(16))
    for (row, col), value in row_values.items():
        bench.packet(req_write_coef(row, col, value))
    bench.packet(req_commit())
    cycles = [bench.symbol(stream_symbols) for _ in range(count)]
    return bench, cycles


# PHASE ESTIMATION

def test_constants_eight_phases():
    assert constants(8) == [(1024, 0, 0), (1004, 200, 128), (946, 392, 256), (851, 569, 384),
                            (724, 724, 512), (569, 851, 640), (392, 946, 768), (200, 1004, 896)]


def test_constants_six_phases():
    assert constants(6) == [(1024, 0, 0), (989, 265, 171), (887, 512, 341),
                            (724, 724, 512), (512, 887, 683), (265, 989, 853)]


def test_distance_zero_on_constellation_point():
    table = constants(8)
    for point in [(128, 128), (-128, 128), (-128, -128), (128, -128)]:
        assert distances(*point, 0, table)[0] == 0
    for point in [(64, 64), (192, -64), (-192, -192), (-64, 192)]:
        assert distances(*point, 1, table)[0] == 0
    assert distances(128, 128, 0, table)[1] > 0
    assert distances(64, 64, 0, table)[0] == 2 * 128 * 128
    assert distances(511, 511, 0, table)[0] == 65535


def test_unwrap_half_quarter_tie():
    assert unwrap(0, 0, 512) == (512, 0)
    assert unwrap(640, 0, 128) == (128, 0)
    assert unwrap(0, 0, 513) == (3 * 1024 + 513, 1023)
    assert unwrap(1024 + 640, 0, 127) == (2048 + 127, 0)


def test_unwrap_tie_at_port():
    bench = Bench()
    bench.reset()
    bench.packet(req_set_window(8))
    cycles = [bench.symbol([rotated(4)] * 4) for _ in range(4)]
    assert bench.symbols_out(cycles[3]) == [(128, 128)] * 4


def test_equal_sums_pick_smallest_k():
    rows = {(c, c): 1024 for c in range(4)}
    bench, cycles = mapper_bench(rows, [(0, 0), (0, 0), rotated(4), (0, 0)])
    assert distances(0, 0, 0, constants(8)) == [65535] * 8
    assert unpack_phases(bench.at(cycles[15] + 32).fe_phase) == [0, 0, 512, 0]


def test_turn_count_steps():
    assert unwrap(3 * 1024 + 900, 5, 100) == (100, 6)
    assert unwrap(100, 5, 900) == (3 * 1024 + 900, 4)
    assert unwrap(3 * 1024 + 900, 1023, 100) == (100, 0)
    assert unwrap(100, 0, 900) == (3 * 1024 + 900, 1023)
    assert unwrap(1024 + 900, 5, 100) == (2048 + 100, 5)
    assert unwrap(2048 + 100, 5, 900) == (1024 + 900, 5)


def test_turn_count_at_port():
    bench, first = mapper_bench({(0, 0): 256}, [rotated(7), (128, 128), (128, 128), (128, 128)])
    bench.packet(req_set_window(32))
    second = [bench.symbol([rotated(2), (128, 128), (128, 128), (128, 128)]) for _ in range(16)]

    for boundary, expected in [(first[15], 4064), (second[15], 64)]:
        assert bench.at(boundary + 31).fe_valid == 0
        update = bench.at(boundary + 32)
        assert update.fe_valid == 1
        assert unpack_phases(update.fe_phase) == [expected, 0, 0, 0]
        assert bench.at(boundary + 33).fe_valid == 0


# MAPPER

def test_mapper_wrap_case():
    assert fe_correction([512, 512, 0, 0], [10, (1 << 22) - 6, 0, 0]) == 2
    assert fe_correction([-1024, 0, 0, 0], [(1 << 22) - 6, 0, 0, 0]) == 6


def test_mapper_wraps_modulo_22_bits():
    rows = {(0, 0): 512, (0, 1): 512, (1, 1): -2048, (2, 0): 1024, (3, 1): 1024}
    bench, cycles = mapper_bench(rows, [rotated(3), rotated(7), (128, 128), (128, 128)])
    update = bench.at(cycles[15] + 32)
    assert update.fe_valid == 1
    assert unpack_phases(update.fe_phase) == [128, 256, 384, 3968]


def test_decimation_period():
    bench = Bench()
    bench.reset()
    cycles = [bench.symbol(marked(n)) for n in range(70)]
    updates = [cycle for cycle in range(cycles[0], cycles[-1] + 33) if bench.at(cycle).fe_valid]
    assert updates == [cycles[63] + 32]

    bench = Bench()
    bench.reset()
    bench.packet(req_set_decim(16))
    cycles = [bench.symbol(marked(n)) for n in range(5)]
    bench.packet(req_set_decim(16))
    cycles += [bench.symbol(marked(n)) for n in range(5, 40)]
    updates = [cycle for cycle in range(cycles[0], cycles[-1] + 33) if bench.at(cycle).fe_valid]
    assert updates == [cycles[20] + 32, cycles[36] + 32]


def test_commit_takes_writes_up_to_boundary():
    bench = Bench()
    bench.reset()
    bench.packet(req_set_decim(16))
    bench.packet(req_write_coef(0, 0, 1024))
    first = bench.answer(bench.packet(req_commit(tag=1)))
    second = bench.answer(bench.packet(req_commit(tag=2)))
    assert (first["result"], first["commit_pending"]) == (0, 1)
    assert (second["result"], second["commit_pending"]) == (0, 1)

    symbols = [rotated(2), (128, 128), (128, 128), (128, 128)]
    cycles = [bench.symbol(symbols) for _ in range(10)]
    bench.packet(req_write_coef(0, 0, 512))
    cycles += [bench.symbol(symbols) for _ in range(6)]
    assert bench.answer(bench.packet(req_status()))["commit_pending"] == 0

    bench.packet(req_write_coef(0, 0, 2047))
    cycles += [bench.symbol(symbols) for _ in range(16)]
    for boundary in (cycles[15], cycles[31]):
        assert unpack_phases(bench.at(boundary + 32).fe_phase) == [128, 0, 0, 0]


# DELAY AND DELIVERY

def test_derotate_quarter_turns():
    expected = [(100, -50), (-50, -100), (-100, 50), (50, 100)]
    assert [derotate(100, -50, quadrant, 1024, 0) for quadrant in range(4)] == expected
    assert derotate(-512, -512, 2, 1024, 0) == (511, 511)


@pytest.mark.parametrize("length, centre", [(8, 3), (63, 31), (None, 15)])
def test_first_symbol_after_reset(length, centre):
    bench = Bench()
    bench.reset()
    if length is not None:
        assert bench.answer(bench.packet(req_set_window(length)))["C"] == centre
    cycles = [bench.symbol(marked(n)) for n in range(centre + 2)]
    for n in range(centre):
        assert bench.slot(cycles[n]) == EMPTY
    assert bench.symbols_out(cycles[centre]) == marked(0)
    assert bench.symbols_out(cycles[centre + 1]) == marked(1)


def test_window_growth_leaves_blanks():
    bench = Bench()
    bench.reset()
    bench.packet(req_set_window(8))
    cycles = [bench.symbol(marked(n)) for n in range(10)]
    assert bench.symbols_out(cycles[9]) == marked(6)

    answer = bench.answer(bench.packet(req_set_window(63, tag=3)))
    assert answer == {"opcode": 2, "tag": 3, "result": 0, "pending": 3, "C": 31, "dropped": 0,
                      "mod": 0, "L": 63, "D": 64, "commit_pending": 0}

    cycles += [bench.symbol(marked(n)) for n in range(10, 40)]
    for n in range(10, 38):
        assert bench.slot(cycles[n]) == EMPTY
    assert bench.symbols_out(cycles[38]) == marked(7)
    assert bench.symbols_out(cycles[39]) == marked(8)


def test_window_shrink_drops_symbols():
    bench = Bench()
    bench.reset()
    bench.packet(req_set_window(63))
    cycles = [bench.symbol(marked(n)) for n in range(40)]
    assert bench.symbols_out(cycles[39]) == marked(8)

    answer = bench.answer(bench.packet(req_set_window(8, tag=4)))
    assert (answer["pending"], answer["dropped"], answer["C"], answer["L"]) == (3, 28, 3, 8)

    cycles += [bench.symbol(marked(n)) for n in range(40, 42)]
    assert bench.symbols_out(cycles[40]) == marked(37)
    assert bench.symbols_out(cycles[41]) == marked(38)


def test_window_slides():
    bench = Bench()
    bench.reset()
    bench.packet(req_set_window(8))
    rotated_word = [rotated(2)] * 4
    cycles = [bench.symbol(rotated_word) for _ in range(8)]
    cycles += [bench.symbol(marked(n)) for n in range(8, 16)]
    assert bench.symbols_out(cycles[15]) == marked(12)


def test_window_restart_clears_sums():
    bench = Bench()
    bench.reset()
    bench.packet(req_set_window(8))
    cycles = [bench.symbol([rotated(2)] * 4) for _ in range(8)]
    answer = bench.answer(bench.packet(req_set_window(8)))
    assert (answer["result"], answer["pending"], answer["dropped"]) == (0, 3, 0)
    cycles += [bench.symbol(marked(n)) for n in range(8, 12)]
    assert bench.symbols_out(cycles[11]) == marked(8)


def test_modulation_changes_slicing():
    symbols = [(192, 64), (128, 128), (128, 128), (128, 128)]
    results = []
    for bits in (0, 1):
        bench = Bench()
        bench.reset()
        bench.packet(req_set_window(8))
        assert bench.answer(bench.packet(req_set_mod(bits)))["mod"] == bits
        cycles = [bench.symbol(symbols) for _ in range(4)]
        results.append(bench.symbols_out(cycles[3]))
    assert results[0][0] != (192, 64)
    assert results[1] == symbols


# CONFIGURATION PACKETS

def test_out_of_range_settings_rejected():
    bench = Bench()
    bench.reset()
    for request in [req_set_window(7), req_set_window(64), req_set_decim(15), req_set_decim(1024)]:
        answer = bench.answer(bench.packet(request))
        assert answer["result"] == 1
        assert (answer["L"], answer["C"], answer["D"]) == (32, 15, 64)

    for request, field, value in [(req_set_window(8), "L", 8), (req_set_window(63), "L", 63),
                                  (req_set_decim(16), "D", 16), (req_set_decim(1023), "D", 1023)]:
        answer = bench.answer(bench.packet(request))
        assert answer["result"] == 0
        assert answer[field] == value

    assert bench.model.status()["L"] == 63
    assert bench.model.status()["D"] == 1023


def test_unknown_opcode():
    bench = Bench()
    bench.reset()
    for opcode in (6, 15):
        answer = bench.answer(bench.packet(req_raw(opcode, tag=opcode - 5, operands=(1 << 72) - 1)))
        assert answer == {"opcode": opcode, "tag": opcode - 5, "result": 2, "pending": 0, "C": 15,
                          "dropped": 0, "mod": 0, "L": 32, "D": 64, "commit_pending": 0}
    assert bench.answer(bench.packet(req_status(tag=9)))["result"] == 0


def test_request_encoding():
    assert req_set_window(63, tag=5) == 0x3F52
    assert req_write_coef(2, 3, -1, tag=9) == 0xFFF0E94
    assert pack_symbols([(-512, 511), (1, -1), (0, 0), (-1, 0)]) == (
        0x7FE00 | 0xFFC01 << 20 | 0x3FF << 60)
    assert unpack_symbols(0x7FE00 | 0xFFC01 << 20 | 0x3FF << 60) == [
        (-512, 511), (1, -1), (0, 0), (-1, 0)]
    with pytest.raises(ValueError):
        req_set_window(128)


# RESET

def test_reset_acceptance():
    bench = Bench()
    bench.drive(rst_n=0)
    bench.drive(rst_n=0)
    ignored = bench.packet(req_status(tag=1))
    accepted = bench.packet(req_status(tag=2))
    assert bench.outputs[:3] == [None, None, None]
    assert bench.at(3) == EMPTY
    assert bench.slot(ignored) == EMPTY
    assert bench.answer(accepted)["tag"] == 2
    assert bench.at(accepted + 13) == EMPTY


def test_reset_loses_later_slots_and_clears_settings():
    bench = Bench()
    bench.reset()
    bench.packet(req_set_window(8))
    cycles = [bench.packet(req_status(tag=n % 16)) for n in range(20)]
    start = bench.drive(rst_n=0)
    bench.drive(rst_n=0)
    bench.drive()
    first = bench.packet(req_status(tag=7))

    for cycle in cycles:
        if cycle + 12 <= start + 2:
            assert bench.answer(cycle)["L"] == 8
        else:
            assert bench.slot(cycle) == EMPTY
    for cycle in range(start + 3, first + 12):
        assert bench.at(cycle) == EMPTY
    assert bench.answer(first)["L"] == 32


@pytest.mark.parametrize("distance, delivered", [(29, False), (30, True)])
def test_reset_loses_late_update(distance, delivered):
    bench, cycles = mapper_bench({}, [(128, 128)] * 4)
    while len(bench.outputs) < cycles[15] + distance:
        bench.drive()
    bench.drive(rst_n=0)
    bench.drive(rst_n=0)
    assert bench.at(cycles[15] + 32).fe_valid == int(delivered)


def test_single_cycle_reset_raises():
    model = CprModel(8)
    model.step(0, 0, 0, 0)
    with pytest.raises(ResetError):
        model.step(1, 0, 0, 0)

    model = CprModel(8)
    for rst_n in (0, 0, 1, 1, 0):
        model.step(rst_n, 0, 0, 0)
    with pytest.raises(ResetError):
        model.step(1, 0, 0, 0)
