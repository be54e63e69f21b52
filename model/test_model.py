import random
import sys
import time
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import quant, transform   # noqa: E402
from model.rdo_model import (   # noqa: E402
    Cluster,
    IntakeClosed,
    Tables,
    cost_record,
    evaluate_candidate,
    job_beats,
    lane_report,
    lane_result_words,
    lfnst_mode,
    residual_beats,
    select_winner,
)

# ITU-T H.266, clause 8.7.4 (transformation process for scaled transform coefficients), DCT-VIII
H266_DCT8 = {
    4: (
        (84, 74, 55, 29),
        (74, 0, -74, -74),
        (55, -74, -29, 84),
        (29, -74, 84, -55),
    ),
    8: (
        (86, 85, 78, 71, 60, 46, 32, 17),
        (85, 60, 17, -32, -71, -86, -78, -46),
        (78, 17, -60, -86, -46, 32, 85, 71),
        (71, -32, -86, -17, 78, 60, -46, -85),
        (60, -71, -46, 78, 32, -85, -17, 86),
        (46, -86, 32, 60, -85, 17, 71, -78),
        (32, -78, 85, -46, -17, 71, -86, 60),
        (17, -46, 71, -85, 86, -78, 60, -32),
    ),
}

# ITU-T H.266, clause 7.4.12.11 (residual coding semantics), QStateTransTable
H266_STATE_TRANSITION = ((0, 2), (2, 0), (1, 3), (3, 1))

# 4x4 up-right diagonal scan as (row, column), from the algorithm note
SCAN4_ROW_COLUMN = (
    (0, 0), (1, 0), (0, 1), (2, 0), (1, 1), (0, 2), (3, 0), (2, 1),
    (1, 2), (0, 3), (3, 1), (2, 2), (1, 3), (3, 2), (2, 3), (3, 3),
)


def random_block(rng, size, low=-1024, high=1023):
    return [rng.randint(low, high) for _ in range(size * size)]


def hadamard_kernel(inputs):
    # Rows of a 16-point Hadamard matrix times 32, each on its own group of 16 inputs,
    # so that K x K^T is exactly 128^2 times the identity.
    rows = []
    for i in range(8):
        group = i % (inputs // 16)
        row = [0] * inputs
        for j in range(16):
            row[16 * group + j] = 32 * (-1) ** bin(i & j).count('1')
        rows.append(row)
    return rows


def hadamard_tables():
    return Tables(
        [16] * 128,
        [hadamard_kernel(48) for _ in range(8)],
        [hadamard_kernel(16) for _ in range(8)],
    )


# TRANSFORMS

def test_round_trip_primary():
    # The integer matrices are orthogonal only to about 0.3 %, so the error grows with the
    # amplitude. Small blocks must come back within one.
    rng = random.Random(11)
    for size in (4, 8):
        for cand in range(5):
            for amplitude, largest, mean in ((64, 1, 0.05), (1024, 8, 2.0)):
                errors = []
                for _ in range(40):
                    residual = random_block(rng, size, -amplitude, amplitude - 1)
                    coeffs = transform.forward_primary(residual, size, cand)
                    recon = transform.inverse_primary(coeffs, size, cand)
                    errors += [abs(a - b) for a, b in zip(residual, recon)]
                assert max(errors) <= largest, (size, cand, amplitude, max(errors))
                assert sum(errors) / len(errors) <= mean, (size, cand, amplitude)


def test_round_trip_lfnst():
    # The LFNST keeps 8 coefficients, so only a residual in the span of the kernel's rows
    # can come back. Build one from chosen LFNST coefficients.
    rng = random.Random(12)
    tables = hadamard_tables()
    for size in (4, 8):
        for cand in (5, 6):
            for transpose in (0, 1):
                lfnst_set = rng.randint(0, 3)
                kernel = tables.kernel(size, 2 * lfnst_set + cand - 5)
                for _ in range(10):
                    chosen = [0] * (size * size)
                    for i in range(8):
                        chosen[transform.SCAN[size][i]] = rng.randint(-1200, 1200)
                    primary = transform.inverse_lfnst(chosen, size, kernel, transpose)
                    residual = transform.inverse_primary(primary, size, cand)
                    assert all(-1024 <= sample <= 1023 for sample in residual)

                    coeffs = transform.forward_lfnst(
                        transform.forward_primary(residual, size, cand), size, kernel, transpose)
                    back = transform.inverse_lfnst(coeffs, size, kernel, transpose)
                    recon = transform.inverse_primary(back, size, cand)
                    worst = max(abs(a - b) for a, b in zip(residual, recon))
                    assert worst <= 8, (size, cand, transpose, worst)


def test_dct8_matches_h266():
    for size in (4, 8):
        assert transform.DCT8[size] == H266_DCT8[size]
        assert transform.dct8_from_dst7(transform.DST7[size]) == H266_DCT8[size]


def test_scan_order():
    for size in (4, 8):
        scan = transform.SCAN[size]
        assert sorted(scan) == list(range(size * size))
    assert transform.SCAN[4] == tuple(row * 4 + column for row, column in SCAN4_ROW_COLUMN)
    for n in range(64):
        sub_block, position = divmod(n, 16)
        sub_row, sub_column = ((0, 0), (1, 0), (0, 1), (1, 1))[sub_block]
        row, column = SCAN4_ROW_COLUMN[position]
        assert transform.SCAN[8][n] == (4 * sub_row + row) * 8 + 4 * sub_column + column


# RATE MODEL

def test_level_rate_examples():
    rate = list(range(128))
    assert quant.level_rate(0, 0, 0, 0, 112, rate) == (0, 1)
    assert quant.level_rate(1, 3, 2, 1, 112, rate) == (67 + 90 + 16, 2)
    assert quant.level_rate(5, 2, 1, 3, 4, rate) == (39 + 87 + 16 + 103 + 111 + 16 * 3, 4)
    assert quant.level_rate(0, 0, 0, 0, 3, rate) == (16, 0)
    assert quant.level_rate(9, 1, 2, 2, 0, rate) == (16 * 7, 0)
    assert quant.bypass_length(4, 0) == 5
    assert quant.bypass_length(5, 0) == 7
    assert quant.bypass_length(30, 0) == 2 * 3 + 7
    assert quant.bypass_length(44, 2) == 2 * 2 + 2 + 7
    assert quant.rate_weight(7) == (7, 0)
    assert quant.rate_weight(1000) == (7, 7)


# TRELLIS

def exhaustive_search(coeffs, size, qp, lam, rate, nonzero_limit):
    """Every level sequence the trellis can choose from, scored along its own path."""
    step = quant.step_for(qp, size)
    weight = quant.rate_weight(lam)
    scan = transform.SCAN[size]
    best = [None, []]

    def visit(n, state, cost, last, before_last, budget, levels):
        if n < 0:
            if best[0] is None or cost < best[0]:
                best[0], best[1] = cost, [tuple(levels)]
            elif cost == best[0]:
                best[1].append(tuple(levels))
            return
        position = scan[n]
        magnitude = abs(coeffs[position])
        diagonal = transform.diagonal_class(position, size)
        quantizer = state >> 1
        choices = {0}
        if n < nonzero_limit:
            choices |= set(quant.level_choices(magnitude, step)[quantizer])
        for level in sorted(choices):
            template = quant.template_class(last, before_last)
            bits, bins = quant.level_rate(level, state, diagonal, template, budget, rate)
            total = (cost + quant.scale_distortion(quant.distortion(magnitude, level, quantizer, step),
                                                   size, weight[1])
                     + weight[0] * bits)
            visit(n - 1, H266_STATE_TRANSITION[state][level & 1], total,
                  min(level, 15), last, budget - bins, levels + [level])

    visit(size * size - 1, 0, 0, 0, 0, quant.BIN_BUDGET[size], [])
    return best[0], best[1]


def trellis_case(rng, size, qp, nonzero_limit, largest_level):
    step = quant.step_for(qp, size)
    reach = (2 * largest_level * step.level_scale) >> step.shift
    while True:
        coeffs = [0] * (size * size)
        for n in range(nonzero_limit):
            if rng.random() < 0.7:
                coeffs[transform.SCAN[size][n]] = rng.randint(-reach, reach)
        top = max(max(max(pair) for pair in quant.level_choices(abs(c), step)) for c in coeffs)
        if top <= largest_level:
            return coeffs


def magnitudes_in_coding_order(levels):
    return tuple(abs(level) for level in reversed(levels))


def test_trellis_exact_without_contexts():
    # With a rate table flat over the template class, levels of 3 or less and no bypass
    # coding, rates depend on the state only and the trellis must find the least J.
    rng = random.Random(21)
    for trial in range(60):
        size, nonzero_limit = (4, 4) if trial % 2 == 0 else (8, 6)
        base = [rng.randint(8, 120) for _ in range(128)]
        rate = [base[index - index % 8 + index % 2] for index in range(128)]
        qp = rng.randint(10, 50)
        lam = rng.choice([0, 5, 60, 700, 9000, 150000])
        coeffs = trellis_case(rng, size, qp, nonzero_limit, 3)

        result = quant.quantize(coeffs, size, qp, lam, rate, nonzero_limit)
        least, paths = exhaustive_search(coeffs, size, qp, lam, rate, nonzero_limit)
        assert not any(result['bypass'])
        assert result['trellis_cost'] == least, (trial, result['trellis_cost'], least)
        chosen = magnitudes_in_coding_order(result['levels'])
        assert chosen in paths
        if len(paths) == 1:
            assert chosen == paths[0]


def test_trellis_with_contexts():
    # Path contexts (template, budget) make the survivor choice greedy, so the trellis can
    # miss the least J. Its path must still be a legal one scored exactly as reported.
    rng = random.Random(22)
    exact = 0
    trials = 40
    for trial in range(trials):
        tables = Tables.random(trial)
        qp = rng.randint(0, 40)
        lam = rng.choice([0, 40, 900, 20000])
        coeffs = trellis_case(rng, 4, qp, 8, 12)

        result = quant.quantize(coeffs, 4, qp, lam, tables.rate, 8)
        least, paths = exhaustive_search(coeffs, 4, qp, lam, tables.rate, 8)
        assert result['trellis_cost'] >= least
        exact += result['trellis_cost'] == least

        assert path_cost(coeffs, 4, qp, lam, tables.rate, result['levels']) == result['trellis_cost']
    assert exact >= trials // 2, exact


def path_cost(coeffs, size, qp, lam, rate, levels):
    step = quant.step_for(qp, size)
    weight = quant.rate_weight(lam)
    state, cost, last, before_last, budget = 0, 0, 0, 0, quant.BIN_BUDGET[size]
    for n in range(size * size - 1, -1, -1):
        position = transform.SCAN[size][n]
        level = abs(levels[n])
        magnitude = abs(coeffs[position])
        quantizer = state >> 1
        if level:
            assert level in quant.level_choices(magnitude, step)[quantizer]
        template = quant.template_class(last, before_last)
        bits, bins = quant.level_rate(level, state, transform.diagonal_class(position, size),
                                      template, budget, rate)
        cost += (quant.scale_distortion(quant.distortion(magnitude, level, quantizer, step),
                                        size, weight[1])
                 + weight[0] * bits)
        state = H266_STATE_TRANSITION[state][level & 1]
        last, before_last, budget = min(level, 15), last, budget - bins
    return cost


# target: (source, level kind) of options 0, 1 and 2, as tabled in the algorithm note
NOTE_OPTIONS = {
    0: ((0, 'zero'), (0, 'even'), (1, 'odd')),
    2: ((1, 'zero'), (1, 'even'), (0, 'odd')),
    1: ((2, 'zero'), (2, 'even'), (3, 'odd')),
    3: ((3, 'zero'), (3, 'even'), (2, 'odd')),
}


def note_trellis(coeffs, size, qp, lam, rate):
    """A second, literal reading of the trellis, to pin down the tie rules."""
    step = quant.step_for(qp, size)
    multiplier, exponent = quant.rate_weight(lam)
    scan = transform.SCAN[size]
    paths = {0: dict(cost=0, rate=0, t1=0, t2=0, budget=quant.BIN_BUDGET[size])}
    kept = []
    ties = 0
    for n in reversed(range(size * size)):
        magnitude = abs(coeffs[scan[n]])
        diagonal = transform.diagonal_class(scan[n], size)
        after, choice = {}, {}
        for target in (0, 2, 1, 3):
            best = None
            for source, kind in NOTE_OPTIONS[target]:
                if source not in paths:
                    continue
                path = paths[source]
                quantizer = source >> 1
                even, odd = quant.level_choices(magnitude, step)[quantizer]
                level = {'zero': 0, 'even': even, 'odd': odd}[kind]
                bits, bins = quant.level_rate(level, source, diagonal,
                                              quant.template_class(path['t1'], path['t2']),
                                              path['budget'], rate)
                cost = (path['cost'] + multiplier * bits + quant.scale_distortion(
                    quant.distortion(magnitude, level, quantizer, step), size, exponent))
                if best is not None and cost == best[0] and (source, level) != best[1:3]:
                    ties += 1
                if best is None or cost < best[0]:
                    best = (cost, source, level, bits, bins)
            if best is not None:
                cost, source, level, bits, bins = best
                path = paths[source]
                after[target] = dict(cost=cost, rate=path['rate'] + bits, t1=min(level, 15),
                                     t2=path['t1'], budget=path['budget'] - bins)
                choice[target] = (source, level)
        paths = after
        kept.append(choice)

    costs = sorted(path['cost'] for path in paths.values())
    ties += len(costs) - len(set(costs))
    state = min(sorted(paths), key=lambda s: paths[s]['cost'])
    levels, states = [], []
    for choice in reversed(kept):
        source, level = choice[state]
        levels.append(-level if coeffs[scan[len(levels)]] < 0 else level)
        states.append(source)
        state = source
    return levels, states, ties


def test_trellis_tie_rules():
    # At these QPs every reconstruction point is a multiple of the step, so coefficients on
    # half steps and a zero or small lambda give many equal costs.
    rng = random.Random(24)
    ties = 0
    for trial in range(150):
        size = (4, 8)[trial % 2]
        qp = rng.randint(29, 45)
        step = quant.step_for(qp, size)
        half = step.level_scale >> (step.shift + 1)
        lam = rng.choice([0, 0, 1, 3])
        coeffs = [rng.choice([0, 0, 1, 1, 2, 3, 5]) * half * rng.choice([-1, 1])
                  for _ in range(size * size)]
        rate = [rng.choice([8, 16]) for _ in range(128)]
        result = quant.quantize(coeffs, size, qp, lam, rate)
        levels, states, found = note_trellis(coeffs, size, qp, lam, rate)
        assert result['levels'] == levels and result['states'] == states, trial
        ties += found
    assert ties > 1000, ties


def test_dequant_states():
    rng = random.Random(23)
    tables = Tables.random(5)
    residual = random_block(rng, 8, -300, 300)
    result = evaluate_candidate(residual, 8, 0, 0, 0, 20, 500, tables)
    state = 0
    for n in range(63, -1, -1):
        assert result['states'][n] == state
        state = H266_STATE_TRANSITION[state][result['levels'][n] & 1]
    ls = quant.LEVEL_SCALE[21 % 6] << (21 // 6)
    for n, position in enumerate(transform.SCAN[8]):
        level, coded_in = result['levels'][n], result['states'][n]
        magnitude = 2 * abs(level) - (coded_in >> 1) if level else 0
        signed = -magnitude if level < 0 else magnitude
        assert result['dequant'][position] == (signed * ls + 16) >> 5


# DESIGN REVIEW CASES

def dst7_shaped_block(amplitude=1000):
    row = transform.DST7[8][0]
    peak = row[-1] * row[-1]
    return [round(amplitude * row[r] * row[c] / peak) for r in range(8) for c in range(8)]


def test_dc_only_candidate_never_wins():
    residual = dst7_shaped_block()
    tables = Tables.random(3)
    qp, lam = 32, 1000

    results = {c: evaluate_candidate(residual, 8, c, 0, 0, qp, lam, tables) for c in range(7)}
    dst = results[1]
    assert dst['levels'][0] != 0 and not any(dst['levels'][1:])
    assert not dst['eligible']
    assert all(dst['cost'] < results[c]['cost'] for c in range(7) if c != 1)

    cluster = Cluster()
    cluster.load(tables)
    cluster.write(0x001, qp)
    cluster.write(0x002, lam)
    block = cluster.push_block(residual, 8, 0, 0)
    assert block['winner'] != 1
    assert block['winner'] == select_winner(results)
    assert block['cost_record'] >> 29 == block['winner']
    assert block['cost_record'] & ((1 << 29) - 1) == results[block['winner']]['cost']


def test_lfnst_transpose():
    assert lfnst_mode(18) == (2, 0)
    assert lfnst_mode(50) == (2, 1)
    rng = random.Random(31)
    tables = Tables.random(4)
    for size in (4, 8):
        residual = random_block(rng, size, -200, 200)
        for cand in (5, 6):
            plain = evaluate_candidate(residual, size, cand, 2, 0, 27, 800, tables)
            swapped = evaluate_candidate(residual, size, cand, 2, 1, 27, 800, tables)
            assert plain['primary'] == swapped['primary']
            assert plain['coeffs'] != swapped['coeffs']


def test_lowest_qp_runs_out_of_bins():
    rng = random.Random(41)
    tables = Tables.random(6)
    for size in (4, 8):
        residual = random_block(rng, size)
        for cand in range(7):
            first = evaluate_candidate(residual, size, cand, 1, 0, 0, 300, tables)
            again = evaluate_candidate(residual, size, cand, 1, 0, 0, 300, tables)
            assert first == again
            if cand >= 5:
                continue
            # coding runs from the last scan position down, so bypass fills the low end
            bypass = first['bypass']
            last_bypass = max(n for n in range(size * size) if bypass[n])
            assert all(bypass[:last_bypass + 1]) and not any(bypass[last_bypass + 1:])
            assert 0 < last_bypass < size * size - 1, (size, cand, last_bypass)

    cluster = Cluster()
    cluster.load(tables)
    residual = random_block(rng, 8)
    assert cluster.push_block(residual, 8, 0, 0) == cluster.push_block(residual, 8, 0, 0)


def test_register_widths_hold():
    # Worst rates, the lowest QP and extreme blocks stay inside the 16-bit rate and 42-bit cost.
    tables = Tables([255] * 128, Tables.random(7).kernels8, Tables.random(7).kernels4)
    rng = random.Random(51)
    blocks = []
    for size in (4, 8):
        blocks.append((size, [1023] * (size * size)))
        blocks.append((size, [(-1024, 1023)[(i + i // size) % 2] for i in range(size * size)]))
        blocks.append((size, random_block(rng, size)))
    largest = 0
    for size, residual in blocks:
        for cand in range(7):
            for lam in (0, (1 << 24) - 1):
                result = evaluate_candidate(residual, size, cand, 3, 1, 0, lam, tables)
                largest = max(largest, result['rate'])
    assert largest < 1 << 16

    saved = quant.RATE_BITS
    quant.RATE_BITS = 10
    try:
        evaluate_candidate(blocks[-1][1], 8, 0, 0, 0, 0, 0, tables)
    except OverflowError:
        pass
    else:
        raise AssertionError("rate overflow not detected")
    finally:
        quant.RATE_BITS = saved


# FORMATS

def test_beat_formats():
    rng = random.Random(61)
    residual = random_block(rng, 8)
    beats = residual_beats(residual, 8, 3, 1)
    assert len(beats) == 16
    assert beats[0] >> 44 == 0b1111
    assert all(beat >> 44 == 0 for beat in beats[1:])
    samples = [((beat >> (11 * k)) & 0x7FF) for beat in beats for k in range(4)]
    assert [s - 2048 if s >= 1024 else s for s in samples] == residual

    job = job_beats(residual, 8, 6, 3, 1, 45, 0xABCDEF, 5)
    header = job[0]
    assert header & 7 == 5 and (header >> 3) & 7 == 6 and (header >> 6) & 1 == 1
    assert (header >> 7) & 3 == 3 and (header >> 9) & 1 == 1
    assert (header >> 10) & 0x3F == 45 and (header >> 16) & 0xFFFFFF == 0xABCDEF
    assert header >> 40 == 0
    assert job[1:] == [beat & ((1 << 44) - 1) for beat in beats]
    assert len(job_beats(residual[:16], 4, 0, 0, 0, 0, 0, 0)) == 5

    tables = Tables.random(8)
    result = evaluate_candidate(residual, 8, 2, 0, 0, 30, 1234, tables)
    words = lane_result_words(result, 8)
    assert len(words) == 32
    assert [((words[n // 4] >> (16 * (n % 4))) & 0xFFFF) for n in range(64)] == \
        [level & 0xFFFF for level in result['levels']]
    assert [((words[16 + i // 4] >> (16 * (i % 4))) & 0xFFFF) for i in range(64)] == \
        [value & 0xFFFF for value in result['recon']]
    small = evaluate_candidate(residual[:16], 4, 0, 0, 0, 30, 1234, tables)
    assert len(lane_result_words(small, 4)) == 8

    report = lane_report(result, 6, 2, 3)
    assert report & 7 == 6 and (report >> 3) & 7 == 2 and (report >> 6) & 7 == 3
    assert (report >> 9) & 1 == result['eligible'] and report >> 10 == result['cost']
    assert report >> 43 == 0
    assert cost_record((1 << 33) - 1, 4) == (4 << 29) | ((1 << 29) - 1)


def test_table_words():
    tables = Tables.random(9)
    rate_words = tables.rate_words()
    kernel_words = tables.kernel_words()
    assert len(rate_words) == 32 and len(kernel_words) == 1024
    assert (rate_words[5] >> 16) & 0xFF == tables.rate[22]
    # kernel 3, row 2, coefficient 37 of the 8x8 kernel: word 32*3+4*2+2, byte 5, part 1
    part = kernel_words[4 * (32 * 3 + 4 * 2 + 2) + 1]
    assert ((part >> 8) & 0xFF) == tables.kernels8[3][2][37] & 0xFF
    # kernel 7, row 7, coefficient 15 of the 4x4 kernel: word 32*7+4*7+3, byte 15, part 3
    part = kernel_words[4 * (32 * 7 + 4 * 7 + 3) + 3]
    assert (part >> 24) == tables.kernels4[7][7][15] & 0xFF

    again = Tables.from_words(rate_words, kernel_words)
    assert again.rate == tables.rate
    assert again.kernels8 == tables.kernels8 and again.kernels4 == tables.kernels4
    assert all(-127 <= value <= 127 for kernel in tables.kernels8 for row in kernel for value in row)
    assert all(8 <= value <= 120 for value in tables.rate)
    for sigma in range(3):
        for template in range(4):
            assert tables.rate[24 * sigma + 16 + 2 * template] < tables.rate[24 * sigma + 2 * template]
    assert Tables.random(9).rate == tables.rate


# REGISTERS

def test_register_reset_values():
    cluster = Cluster()
    expected = {0x000: 0x1, 0x001: 0x00, 0x002: 0x000000, 0x003: 0x7F,
                0x004: 0x3, 0x005: 0x0000, 0x006: 0x52444F02}
    for addr, value in expected.items():
        assert cluster.read(addr) == value, hex(addr)
    for addr in (0x007, 0x100, 0x200, 0x21F, 0x400, 0x7FF, 0x800, 0xFFF):
        assert cluster.read(addr) == 0
    assert cluster.tables().rate == [0] * 128

    cluster.write(0x001, 0xFFFFFFFF)
    cluster.write(0x002, 0xFFFFFFFF)
    cluster.write(0x004, 0)
    cluster.write(0x006, 0)
    assert cluster.read(0x001) == 0x3F and cluster.read(0x002) == 0xFFFFFF
    assert cluster.read(0x004) == 0x3 and cluster.read(0x006) == 0x52444F02


def test_saturated_flag():
    # Worst rates at the lowest QP and the largest lambda saturate an 8x8 block's cost.
    tables = Tables([255] * 128, Tables.random(7).kernels8, Tables.random(7).kernels4)
    rng = random.Random(63)
    cluster = Cluster()
    cluster.load(tables)
    cluster.write(0x002, (1 << 24) - 1)
    small = cluster.push_block([1] * 16, 4, 0, 0)
    assert small['cost_record'] & 0x1FFFFFFF != 0x1FFFFFFF
    assert cluster.read(0x004) == 0x3
    record = cluster.push_block(random_block(rng, 8), 8, 1, 0)['cost_record']
    assert record & 0x1FFFFFFF == 0x1FFFFFFF
    assert cluster.read(0x004) == 0x7
    cluster.push_block([1] * 16, 4, 0, 0)
    assert cluster.read(0x004) == 0x7
    cluster.write(0x004, 0x5A5A5A5A)
    assert cluster.read(0x004) == 0x3
    cluster.push_block(random_block(rng, 8), 8, 1, 0)
    assert cluster.read(0x004) == 0x7
    cluster.reset()
    assert cluster.read(0x004) == 0x3


def test_dropped_counter():
    cluster = Cluster()
    cluster.write(0x200, 0x11223344)
    assert cluster.read(0x005) == 0
    cluster.write(0x000, 0)
    cluster.write(0x201, 0x55)
    cluster.write(0x400, 0x66)
    cluster.write(0x7FF, 0x77)
    assert cluster.read(0x005) == 3
    assert cluster.tables().rate[:8] == [0x44, 0x33, 0x22, 0x11, 0, 0, 0, 0]
    cluster.write(0x300, 1)
    assert cluster.read(0x005) == 3
    cluster.write(0x005, 0)
    assert cluster.read(0x005) == 0
    for _ in range(0x10005):
        cluster.write(0x210, 1)
    assert cluster.read(0x005) == 0xFFFF
    cluster.write(0x005, 0xFFFFFFFF)
    assert cluster.read(0x005) == 0


def test_mask_bit0_stuck():
    cluster = Cluster()
    cluster.write(0x003, 0)
    assert cluster.read(0x003) == 0x01
    cluster.write(0x003, 0x7E)
    assert cluster.read(0x003) == 0x7F
    cluster.write(0x003, 0xFFFFFF24)
    assert cluster.read(0x003) == 0x25

    cluster.load(Tables.random(10))
    cluster.write(0x001, 30)
    cluster.write(0x002, 2000)
    cluster.write(0x003, 0x24)
    block = cluster.push_block(random_block(random.Random(71), 4), 4, 1, 0)
    assert sorted(block['candidates']) == [0, 2, 5]


def test_table_load_closes_intake():
    residual = random_block(random.Random(81), 4)
    cluster = Cluster()
    try:
        cluster.push_block(residual, 4, 0, 0)
    except IntakeClosed:
        pass
    else:
        raise AssertionError("intake open after power-up")

    tables = Tables.random(11)
    cluster.load(tables)
    cluster.push_block(residual, 4, 0, 0)
    cluster.write(0x000, 1)
    try:
        cluster.push_block(residual, 4, 0, 0)
    except IntakeClosed:
        pass
    else:
        raise AssertionError("intake open with TABLE_LOAD set")

    cluster.write(0x000, 0)
    cluster.write(0x001, 17)
    cluster.reset()
    assert cluster.read(0x000) == 1 and cluster.read(0x001) == 0
    assert cluster.tables().rate == tables.rate
    try:
        cluster.push_block(residual, 4, 0, 0)
    except IntakeClosed:
        pass
    else:
        raise AssertionError("intake open after rst_n")


# SPEED

def test_block_time():
    rng = random.Random(91)
    cluster = Cluster()
    cluster.load(Tables.random(12))
    cluster.write(0x001, 27)
    cluster.write(0x002, 1500)
    residual = random_block(rng, 8)
    start = time.perf_counter()
    cluster.push_block(residual, 8, 2, 1)
    assert time.perf_counter() - start < 1.0


def main():
    tests = [(name, item) for name, item in globals().items() if name.startswith('test_') and callable(item)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
