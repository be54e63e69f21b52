import math
import random

from .quant import BIN_BUDGET, dequantize, quantize
from .transform import (
    LFNST_OUTPUTS,
    SCAN,
    forward_lfnst,
    forward_primary,
    inverse_lfnst,
    inverse_primary,
    lfnst_mode,
)

__all__ = [
    'BIN_BUDGET',
    'CANDIDATES',
    'COST_MAX',
    'RECORD_COST_MAX',
    'REGISTERS',
    'SCAN',
    'Cluster',
    'IntakeClosed',
    'Tables',
    'cost_record',
    'evaluate_candidate',
    'job_beats',
    'lane_report',
    'lane_result_words',
    'lfnst_mode',
    'residual_beats',
    'select_winner',
]

CANDIDATES = 7
KERNELS = 8
COST_MAX = (1 << 33) - 1
RECORD_COST_MAX = (1 << 29) - 1
RATE_BYTES = 128
RATE_WORDS = 32
KERNEL_PARTS = 1024


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack16(values):
    words = []
    for first in range(0, len(values), 4):
        word = 0
        for lane, value in enumerate(values[first:first + 4]):
            word |= (value & 0xFFFF) << (16 * lane)
        words.append(word)
    return words


# TABLES

class Tables:
    def __init__(self, rate=None, kernels8=None, kernels4=None):
        self.rate = list(rate) if rate is not None else [0] * RATE_BYTES
        self.kernels8 = ([[list(row) for row in kernel] for kernel in kernels8] if kernels8 is not None
                         else [[[0] * 48 for _ in range(LFNST_OUTPUTS)] for _ in range(KERNELS)])
        self.kernels4 = ([[list(row) for row in kernel] for kernel in kernels4] if kernels4 is not None
                         else [[[0] * 16 for _ in range(LFNST_OUTPUTS)] for _ in range(KERNELS)])
        self.check()

    def check(self):
        if len(self.rate) != RATE_BYTES or any(not 0 <= value <= 255 for value in self.rate):
            raise ValueError("rate table must hold 128 bytes 0..255")
        for kernels, inputs in ((self.kernels8, 48), (self.kernels4, 16)):
            if len(kernels) != KERNELS:
                raise ValueError("kernel memory must hold 8 kernels")
            for kernel in kernels:
                if len(kernel) != LFNST_OUTPUTS or any(len(row) != inputs for row in kernel):
                    raise ValueError(f"a kernel of {inputs} inputs must be 8 rows of {inputs}")
                if any(not -128 <= value <= 127 for row in kernel for value in row):
                    raise ValueError("kernel coefficients must be 8-bit signed")

    def kernel(self, size, number):
        return self.kernels8[number] if size == 8 else self.kernels4[number]

    def rate_words(self):
        return [
            sum(self.rate[4 * word + byte] << (8 * byte) for byte in range(4))
            for word in range(RATE_WORDS)
        ]

    def kernel_words(self):
        parts = [0] * KERNEL_PARTS
        for number in range(KERNELS):
            for row in range(LFNST_OUTPUTS):
                for word in range(4):
                    if word < 3:
                        coeffs = self.kernels8[number][row][16 * word:16 * word + 16]
                    else:
                        coeffs = self.kernels4[number][row]
                    value = sum((coeff & 0xFF) << (8 * j) for j, coeff in enumerate(coeffs))
                    address = 32 * number + 4 * row + word
                    for part in range(4):
                        parts[4 * address + part] = (value >> (32 * part)) & 0xFFFFFFFF
        return parts

    @classmethod
    def from_words(cls, rate_words, kernel_words):
        rate = [(rate_words[index >> 2] >> (8 * (index & 3))) & 0xFF for index in range(RATE_BYTES)]
        kernels8 = [[[0] * 48 for _ in range(LFNST_OUTPUTS)] for _ in range(KERNELS)]
        kernels4 = [[[0] * 16 for _ in range(LFNST_OUTPUTS)] for _ in range(KERNELS)]
        for number in range(KERNELS):
            for row in range(LFNST_OUTPUTS):
                for word in range(4):
                    address = 32 * number + 4 * row + word
                    value = sum(kernel_words[4 * address + part] << (32 * part) for part in range(4))
                    coeffs = [to_signed(value >> (8 * j), 8) for j in range(16)]
                    if word < 3:
                        kernels8[number][row][16 * word:16 * word + 16] = coeffs
                    else:
                        kernels4[number][row] = coeffs
        return cls(rate, kernels8, kernels4)

    @staticmethod
    def random(seed):
        # Integer and IEEE-exact float operations only, so that a seed gives the same
        # tables on every machine and Python version.
        rng = random.Random(seed)

        def cost(value):
            return max(8, min(120, value + rng.randint(-3, 3)))

        rate = [rng.randint(8, 120) for _ in range(RATE_BYTES)]

        # significance, zero cheaper at high frequencies and quiet templates
        for sigma in range(3):
            for diagonal in range(3):
                for template in range(4):
                    tilt = 14 * diagonal - 8 * template - 4 * sigma
                    index = 24 * sigma + 8 * diagonal + 2 * template
                    rate[index] = cost(40 - tilt)
                    rate[index + 1] = cost(44 + tilt)

        # greater than 1
        for diagonal in range(3):
            for template in range(4):
                tilt = 6 * diagonal - 10 * template
                index = 72 + 8 * diagonal + 2 * template
                rate[index] = cost(20 - tilt // 2)
                rate[index + 1] = cost(36 + tilt)

        # parity and greater than 3
        for template in range(4):
            rate[96 + 2 * template] = cost(16)
            rate[97 + 2 * template] = cost(16)
            rate[104 + 2 * template] = cost(12 + 8 * template)
            rate[105 + 2 * template] = cost(44 - 10 * template)

        kernels8 = [random_kernel(rng, 48) for _ in range(KERNELS)]
        kernels4 = [random_kernel(rng, 16) for _ in range(KERNELS)]
        return Tables(rate, kernels8, kernels4)


def dot(first, second):
    total = 0.0
    for a, b in zip(first, second):
        total += a * b
    return total


def random_kernel(rng, inputs):
    # Orthonormal rows of norm 128, weighted toward the first inputs like a trained kernel.
    rows = []
    for _ in range(LFNST_OUTPUTS):
        row = [rng.uniform(-1.0, 1.0) * 8 / (8 + j) for j in range(inputs)]
        for other in rows:
            projection = dot(row, other)
            row = [a - projection * b for a, b in zip(row, other)]
        norm = math.sqrt(dot(row, row))
        rows.append([a / norm for a in row])
    return [[max(-127, min(127, round(128 * a))) for a in row] for row in rows]


# CANDIDATE EVALUATION

def check_block(residual, size, lfnst_set, transpose):
    if size not in (4, 8):
        raise ValueError(f"block size {size} is not 4 or 8")
    if len(residual) != size * size:
        raise ValueError(f"a {size}x{size} block needs {size * size} samples")
    if any(not -1024 <= sample <= 1023 for sample in residual):
        raise ValueError("residual samples must be within -1024..1023")
    if not 0 <= lfnst_set <= 3 or transpose not in (0, 1, False, True):
        raise ValueError("LFNST set must be 0..3 and transpose 0 or 1")


def evaluate_candidate(residual, size, cand, lfnst_set, transpose, qp, lam, tables):
    check_block(residual, size, lfnst_set, transpose)
    if not 0 <= cand < CANDIDATES:
        raise ValueError(f"candidate {cand} is outside 0..6")
    if not 0 <= lam < (1 << 24):
        raise ValueError(f"lambda {lam} does not fit 24 bits")

    primary = forward_primary(residual, size, cand)
    if cand >= 5:
        kernel = tables.kernel(size, 2 * lfnst_set + cand - 5)
        coeffs = forward_lfnst(primary, size, kernel, transpose)
        quant = quantize(coeffs, size, qp, lam, tables.rate, nonzero_limit=LFNST_OUTPUTS)
    else:
        coeffs = primary
        quant = quantize(coeffs, size, qp, lam, tables.rate)

    dequant = dequantize(quant['levels'], quant['states'], size, qp)
    inverse = inverse_lfnst(dequant, size, kernel, transpose) if cand >= 5 else dequant
    recon = inverse_primary(inverse, size, cand)

    sse = sum((sample - value) ** 2 for sample, value in zip(residual, recon))
    cost = min(sse + ((lam * quant['rate']) >> 8), COST_MAX)
    eligible = cand == 0 or any(quant['levels'][1:])
    return {
        'coeffs': coeffs,
        'levels': quant['levels'],
        'states': quant['states'],
        'dequant': dequant,
        'recon': recon,
        'rate': quant['rate'],
        'sse': sse,
        'cost': cost,
        'eligible': eligible,
        'primary': primary,
        'inverse': inverse,
        'bypass': quant['bypass'],
        'trellis_cost': quant['trellis_cost'],
    }


def select_winner(results):
    return min((result['cost'], cand) for cand, result in results.items() if result['eligible'])[1]


# STREAM AND LANE FORMATS

def block_tag(size, lfnst_set, transpose):
    return (size == 8) | (lfnst_set << 1) | (int(transpose) << 3)


def residual_beats(residual, size, lfnst_set, transpose):
    check_block(residual, size, lfnst_set, transpose)
    beats = []
    for first in range(0, size * size, 4):
        beat = 0
        for lane, sample in enumerate(residual[first:first + 4]):
            beat |= (sample & 0x7FF) << (11 * lane)
        beats.append(beat)
    beats[0] |= block_tag(size, lfnst_set, transpose) << 44
    return beats


def check_field(name, value, bits):
    if not 0 <= value < (1 << bits):
        raise ValueError(f"{name} {value} does not fit {bits} bits")


def job_beats(residual, size, cand, lfnst_set, transpose, qp, lam, tag):
    for name, value, bits in (('tag', tag, 3), ('QP', qp, 6), ('lambda', lam, 24)):
        check_field(name, value, bits)
    if not 0 <= cand < CANDIDATES:
        raise ValueError(f"candidate {cand} is outside 0..6")
    header = (tag | (cand << 3) | ((size == 8) << 6) | (lfnst_set << 7)
              | (int(transpose) << 9) | (qp << 10) | (lam << 16))
    samples = [beat & ((1 << 44) - 1) for beat in residual_beats(residual, size, lfnst_set, transpose)]
    return [header] + samples


def lane_result_words(result, size):
    count = size * size
    return pack16(result['levels'][:count]) + pack16(result['recon'][:count])


def lane_report(result, slot, cand, tag):
    for name, value in (('slot', slot), ('candidate', cand), ('tag', tag)):
        check_field(name, value, 3)
    return (slot | (cand << 3) | (tag << 6)
            | (int(result['eligible']) << 9) | (min(result['cost'], COST_MAX) << 10))


def cost_record(cost, winner):
    return min(cost, RECORD_COST_MAX) | (winner << 29)


# REGISTERS

CTRL = 0x000
QP = 0x001
LAMBDA = 0x002
CAND_MASK = 0x003
STATUS = 0x004
DROPPED = 0x005
ID = 0x006
RATE_BASE = 0x200
KERNEL_BASE = 0x400
ID_VALUE = 0x52444F02
REGISTERS = {
    'CTRL': CTRL,
    'QP': QP,
    'LAMBDA': LAMBDA,
    'CAND_MASK': CAND_MASK,
    'STATUS': STATUS,
    'DROPPED': DROPPED,
    'ID': ID,
    'RATE': RATE_BASE,
    'KERNEL': KERNEL_BASE,
}


class IntakeClosed(RuntimeError):
    pass


class Cluster:
    def __init__(self):
        self.rate_memory = [0] * RATE_WORDS
        self.kernel_memory = [0] * KERNEL_PARTS
        self.loaded = None
        self.reset()

    def reset(self):
        self.ctrl = 0x1
        self.qp = 0
        self.lam = 0
        self.cand_mask = 0x7F
        self.dropped = 0
        self.saturated = 0

    def write(self, addr, data):
        addr &= 0xFFF
        data &= 0xFFFFFFFF
        if addr == CTRL:
            self.ctrl = data & 0x1
        elif addr == QP:
            self.qp = data & 0x3F
        elif addr == LAMBDA:
            self.lam = data & 0xFFFFFF
        elif addr == CAND_MASK:
            self.cand_mask = (data & 0x7F) | 0x1
        elif addr == STATUS:
            self.saturated = 0
        elif addr == DROPPED:
            self.dropped = 0
        elif RATE_BASE <= addr < RATE_BASE + RATE_WORDS or KERNEL_BASE <= addr < KERNEL_BASE + KERNEL_PARTS:
            if not self.ctrl & 0x1:
                self.dropped = min(self.dropped + 1, 0xFFFF)
            elif addr < KERNEL_BASE:
                self.rate_memory[addr - RATE_BASE] = data
            else:
                self.kernel_memory[addr - KERNEL_BASE] = data
            self.loaded = None

    def read(self, addr):
        registers = {
            CTRL: self.ctrl,
            QP: self.qp,
            LAMBDA: self.lam,
            CAND_MASK: self.cand_mask,
            STATUS: 0x3 | self.saturated << 2,   # blocks are scored and output at once here
            DROPPED: self.dropped,
            ID: ID_VALUE,
        }
        return registers.get(addr & 0xFFF, 0)

    def tables(self):
        if self.loaded is None:
            self.loaded = Tables.from_words(self.rate_memory, self.kernel_memory)
        return self.loaded

    def load(self, tables):
        self.write(CTRL, 1)
        for word, value in enumerate(tables.rate_words()):
            self.write(RATE_BASE + word, value)
        for part, value in enumerate(tables.kernel_words()):
            self.write(KERNEL_BASE + part, value)
        self.write(CTRL, 0)

    def push_block(self, residual, size, lfnst_set, transpose):
        if self.ctrl & 0x1:
            raise IntakeClosed("TABLE_LOAD is set, res_ready is low")
        check_block(residual, size, lfnst_set, transpose)
        qp, lam, mask = self.qp, self.lam, self.cand_mask
        tables = self.tables()

        candidates = {
            cand: evaluate_candidate(residual, size, cand, lfnst_set, transpose, qp, lam, tables)
            for cand in range(CANDIDATES) if mask >> cand & 1
        }
        winner = select_winner(candidates)
        best = candidates[winner]
        count = size * size
        record = cost_record(best['cost'], winner)
        if record & RECORD_COST_MAX == RECORD_COST_MAX:
            self.saturated = 1
        return {
            'winner': winner,
            'cost_record': record,
            'lvl': pack16(best['levels'][:count]),
            'rec': pack16(best['recon'][:count]),
            'candidates': candidates,
        }
