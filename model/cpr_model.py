import math
from collections import deque
from typing import NamedTuple


# CONSTANTS

WORD_BITS = 80
STREAMS = 4
SLOT_DELAY = 12
FE_DELAY = 32
RESET_HOLD = 3                  # slots from cycle a + 3 on are empty
HISTORY_DEPTH = 64
DISTANCE_LIMIT = 65535

OP_STATUS = 0
OP_SET_MOD = 1
OP_SET_WINDOW = 2
OP_SET_DECIM = 3
OP_WRITE_COEF = 4
OP_COMMIT = 5

RESULT_ACCEPTED = 0
RESULT_RANGE = 1
RESULT_UNKNOWN = 2

L_MIN, L_MAX = 8, 63
D_MIN, D_MAX = 16, 1023
DEFAULT_L = 32
DEFAULT_D = 64


class Outputs(NamedTuple):
    dm_valid: int
    dm_type: int
    dm_data: int
    fe_valid: int
    fe_phase: int


EMPTY = Outputs(0, 0, 0, 0, 0)


class ResetError(RuntimeError):
    pass


# ARITHMETIC

def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value):
    return max(-512, min(511, value))


def constants(num_phases):
    table = []
    for k in range(num_phases):
        angle = k * math.pi / (2 * num_phases)
        cosine = round_half_away(1024 * math.cos(angle))
        sine = round_half_away(1024 * math.sin(angle))
        table.append((cosine, sine, (2048 * k + num_phases) // (2 * num_phases)))
    return table


def level(value, qam16):
    if not qam16:
        return 256 if value >= 0 else -256
    if value >= 256:
        return 384
    if value >= 0:
        return 128
    if value >= -256:
        return -128
    return -384


# Squared slicing error by axis value, indexed by x + AXIS_OFFSET. |x| stays below 1450
# because |I|, |Q| <= 512 and c_k + s_k <= 1448.
AXIS_OFFSET = 2048
SQUARED_ERROR = [[(x - level(x, qam16)) ** 2 for x in range(-AXIS_OFFSET, AXIS_OFFSET)]
                 for qam16 in (0, 1)]


def distances(i, q, qam16, table):
    squared = SQUARED_ERROR[qam16]
    result = []
    for cosine, sine, _ in table:
        x = (i * cosine + q * sine + 256) >> 9
        y = (q * cosine - i * sine + 256) >> 9
        distance = squared[x + AXIS_OFFSET] + squared[y + AXIS_OFFSET]
        result.append(distance if distance < DISTANCE_LIMIT else DISTANCE_LIMIT)
    return result


def unwrap(phi, turns, a):
    quadrant = phi >> 10
    delta = a - (phi & 1023)
    if delta > 512:
        if quadrant == 0:
            turns = (turns - 1) & 1023
        quadrant = (quadrant - 1) & 3
    elif delta < -512:
        if quadrant == 3:
            turns = (turns + 1) & 1023
        quadrant = (quadrant + 1) & 3
    return quadrant * 1024 + a, turns


def derotate(i, q, quadrant, cosine, sine):
    if quadrant == 1:
        i, q = q, -i
    elif quadrant == 2:
        i, q = -i, -q
    elif quadrant == 3:
        i, q = -q, i
    return (saturate((i * cosine + q * sine + 512) >> 10),
            saturate((q * cosine - i * sine + 512) >> 10))


def fe_correction(row, phases):
    accumulator = sum(coefficient * phase for coefficient, phase in zip(row, phases))
    return ((accumulator + 512) >> 10) & 4095


# SYMBOL WORDS

def pack_symbols(symbols):
    if len(symbols) != STREAMS:
        raise ValueError("a symbol word holds exactly four symbols")
    word = 0
    for s, (i, q) in enumerate(symbols):
        if not (-512 <= i <= 511 and -512 <= q <= 511):
            raise ValueError(f"symbol ({i}, {q}) of stream {s} is outside -512..511")
        word |= ((i & 1023) | (q & 1023) << 10) << (20 * s)
    return word


def unpack_symbols(word):
    return [(to_signed(word >> (20 * s), 10), to_signed(word >> (20 * s + 10), 10))
            for s in range(STREAMS)]


def unpack_phases(fe_phase):
    return [fe_phase >> (12 * c) & 4095 for c in range(STREAMS)]


# REQUESTS

def _field(value, bits, name):
    if not 0 <= value < (1 << bits):
        raise ValueError(f"{name} = {value} does not fit in {bits} bits")
    return value


def req_raw(opcode, tag=0, operands=0):
    return (_field(opcode, 4, "opcode") | _field(tag, 4, "tag") << 4
            | _field(operands, WORD_BITS - 8, "operands") << 8)


def req_status(tag=0):
    return req_raw(OP_STATUS, tag)


def req_set_mod(bits, tag=0):
    return req_raw(OP_SET_MOD, tag, _field(bits, 4, "modulation bits"))


def req_set_window(length, tag=0):
    return req_raw(OP_SET_WINDOW, tag, _field(length, 7, "L"))


def req_set_decim(decimation, tag=0):
    return req_raw(OP_SET_DECIM, tag, _field(decimation, 11, "D"))


def req_write_coef(row, col, value, tag=0):
    if not -2048 <= value <= 2047:
        raise ValueError(f"coefficient {value} is outside -2048..2047")
    operands = _field(row, 2, "row") | _field(col, 2, "column") << 2 | (value & 4095) << 8
    return req_raw(OP_WRITE_COEF, tag, operands)


def req_commit(tag=0):
    return req_raw(OP_COMMIT, tag)


def decode_status(word):
    return {
        "opcode": word & 15,
        "tag": word >> 4 & 15,
        "result": word >> 8 & 3,
        "pending": word >> 10 & 63,
        "C": word >> 16 & 63,
        "dropped": word >> 22 & 63,
        "mod": word >> 28 & 15,
        "L": word >> 32 & 127,
        "D": word >> 39 & 1023,
        "commit_pending": word >> 49 & 1,
    }


# MODEL

class CprModel:
    def __init__(self, num_phases=8):
        if not 6 <= num_phases <= 12:
            raise ValueError(f"num_phases = {num_phases} is outside 6..12")
        self.num_phases = num_phases
        self.table = constants(num_phases)
        self.cycle = 0
        self.known_from = None          # first cycle with defined outputs
        self.low_cycles = 0             # consecutive cycles with rst_n low
        self.east = deque()             # (cycle, (dm_valid, dm_type, dm_data))
        self.north = deque()            # (cycle, fe_phase)
        self.symbols = [None] * HISTORY_DEPTH
        self.history = [[None] * HISTORY_DEPTH for _ in range(STREAMS)]
        self._reset_state()

    def _reset_state(self):
        self.modulation = 0
        self.length = DEFAULT_L
        self.centre = (DEFAULT_L - 1) // 2
        self.decimation = DEFAULT_D
        self.shadow = [[0] * STREAMS for _ in range(STREAMS)]
        self.active = [[0] * STREAMS for _ in range(STREAMS)]
        self.commit_pending = 0
        self.pending = 0
        self.symbol_number = 0
        self.decimation_count = 0
        self.phases = [0] * STREAMS
        self.turns = [0] * STREAMS
        self._restart()

    def _restart(self):
        self.fill = 0
        self.sums = [[0] * self.num_phases for _ in range(STREAMS)]

    def status(self):
        if self.known_from is None:
            return None
        return {
            "mod": self.modulation,
            "L": self.length,
            "C": self.centre,
            "D": self.decimation,
            "P": self.pending,
            "commit_pending": self.commit_pending,
            "symbol": self.symbol_number,
        }

    def step(self, rst_n, eq_valid, eq_type, eq_data):
        if rst_n not in (0, 1) or eq_valid not in (0, 1) or eq_type not in (0, 1):
            raise ValueError("rst_n, eq_valid and eq_type must be 0 or 1")
        if not 0 <= eq_data < (1 << WORD_BITS):
            raise ValueError("eq_data must be an 80-bit unsigned value")
        cycle = self.cycle
        self.cycle += 1

        # reset tracking
        accept = False
        if rst_n:
            if self.low_cycles == 1:
                raise ResetError(f"rst_n was low for the single cycle {cycle - 1}, "
                                 "a reset must hold it low for at least two")
            accept = self.low_cycles == 0 and self.known_from is not None
            self.low_cycles = 0
        else:
            if self.low_cycles == 0:
                self._drop_from(cycle + RESET_HOLD)
                if self.known_from is None:
                    self.known_from = cycle + RESET_HOLD
            self.low_cycles += 1
            self._reset_state()

        # outputs of this cycle
        slot = (0, 0, 0)
        if self.east and self.east[0][0] == cycle:
            slot = self.east.popleft()[1]
        fe_valid, fe_phase = 0, 0
        if self.north and self.north[0][0] == cycle:
            fe_valid, fe_phase = 1, self.north.popleft()[1]

        # west bus
        if accept and eq_valid:
            if eq_type:
                self._packet(cycle, eq_data)
            else:
                self._symbol_word(cycle, eq_data)

        # Outputs stay unknown until the first reset has flushed the pipeline, so the
        # testbench must not compare them before then.
        if self.known_from is None or cycle < self.known_from:
            return None
        if not (slot[0] or fe_valid):
            return EMPTY
        return Outputs(slot[0], slot[1], slot[2], fe_valid, fe_phase)

    def _drop_from(self, first_lost):
        while self.east and self.east[-1][0] >= first_lost:
            self.east.pop()
        while self.north and self.north[-1][0] >= first_lost:
            self.north.pop()

    def _symbol_word(self, cycle, data):
        n = self.symbol_number
        index = n % HISTORY_DEPTH
        symbols = unpack_symbols(data)
        self.symbols[index] = symbols

        # window sums and unwrap
        full = self.fill == self.length
        if not full:
            self.fill += 1
        oldest = (n - self.length) % HISTORY_DEPTH
        best = []
        for s in range(STREAMS):
            i, q = symbols[s]
            current = distances(i, q, self.modulation >> s & 1, self.table)
            history = self.history[s]
            if full:
                leaving = history[oldest]
                sums = [total + new - old for total, new, old in zip(self.sums[s], current, leaving)]
            else:
                sums = [total + new for total, new in zip(self.sums[s], current)]
            history[index] = current
            self.sums[s] = sums

            # index() returns the first minimum, so ties go to the smallest k
            k = sums.index(min(sums))
            self.phases[s], self.turns[s] = unwrap(self.phases[s], self.turns[s], self.table[k][2])
            best.append(k)

        # delivery
        self.pending += 1
        if self.pending > self.centre:
            self.pending = self.centre
            delayed = self.symbols[(n - self.centre) % HISTORY_DEPTH]
            derotated = []
            for s in range(STREAMS):
                cosine, sine, _ = self.table[best[s]]
                i, q = delayed[s]
                derotated.append(derotate(i, q, self.phases[s] >> 10, cosine, sine))
            self.east.append((cycle + SLOT_DELAY, (1, 0, pack_symbols(derotated))))

        # decimation and mapper
        if self.decimation_count == self.decimation - 1:
            self.decimation_count = 0
            if self.commit_pending:
                self.active = [row[:] for row in self.shadow]
                self.commit_pending = 0
            unwrapped = [turns << 12 | phi for turns, phi in zip(self.turns, self.phases)]
            fe_phase = 0
            for c, row in enumerate(self.active):
                fe_phase |= fe_correction(row, unwrapped) << (12 * c)
            self.north.append((cycle + FE_DELAY, fe_phase))
        else:
            self.decimation_count += 1

        self.symbol_number += 1

    def _packet(self, cycle, data):
        opcode = data & 15
        tag = data >> 4 & 15
        result = RESULT_ACCEPTED
        dropped = 0

        if opcode == OP_SET_MOD:
            self.modulation = data >> 8 & 15
        elif opcode == OP_SET_WINDOW:
            length = data >> 8 & 127
            if L_MIN <= length <= L_MAX:
                centre = (length - 1) // 2
                dropped = max(0, self.pending - centre)
                self.pending = min(self.pending, centre)
                self.length = length
                self.centre = centre
                self._restart()
            else:
                result = RESULT_RANGE
        elif opcode == OP_SET_DECIM:
            decimation = data >> 8 & 2047
            if D_MIN <= decimation <= D_MAX:
                self.decimation = decimation
                self.decimation_count = 0
            else:
                result = RESULT_RANGE
        elif opcode == OP_WRITE_COEF:
            row = data >> 8 & 3
            col = data >> 10 & 3
            self.shadow[row][col] = to_signed(data >> 16, 12)
        elif opcode == OP_COMMIT:
            self.commit_pending = 1
        elif opcode != OP_STATUS:
            result = RESULT_UNKNOWN

        answer = (opcode | tag << 4 | result << 8 | self.pending << 10 | self.centre << 16
                  | dropped << 22 | self.modulation << 28 | self.length << 32
                  | self.decimation << 39 | self.commit_pending << 49)
        self.east.append((cycle + SLOT_DELAY, (1, 1, answer)))
