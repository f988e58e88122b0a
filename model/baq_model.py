#!/usr/bin/env python3
import argparse
import os
import sys
import time

import numpy as np

# LIFTING CONSTANTS
# Each constant is k / 1024, built from the signed powers of two listed beside it.
CONSTANTS = {
    'alpha': (-1632, (-2.0, 2**-1, -2**-3, 2**-5)),
    'beta': (-54, (-2**-4, 2**-7, 2**-9)),
    'gamma': (904, (1.0, -2**-3, 2**-7)),
    'delta': (454, (2**-1, -2**-4, 2**-7, -2**-9)),
    'zeta_low': (840, (1.0, -2**-2, 2**-4, 2**-7)),
    'zeta_high': (-624, (-2**-1, -2**-3, 2**-6)),
}
ALPHA, BETA, GAMMA, DELTA, ZETA_LOW, ZETA_HIGH = (CONSTANTS[name][0] for name in CONSTANTS)
EXACT = {'alpha': -1.586134342, 'beta': -0.052980119, 'gamma': 0.882911076, 'delta': 0.443506852}

CODE_LIMIT = 1040
GRANT_LIMIT = 251
PASS_LIMIT = 80
TILE_PERIOD = 2048
SEGMENT_WORDS = 64
STORED_DEMAND_RESET = 512
SEGMENT_SYNC = 0xB5A

PEAKS = {}      # observed worst magnitude per lifting step (integer runs)
GAINS = {}      # worst sum of absolute taps per lifting step (impulse runs)


# ARITHMETIC
def note(key, values, bits=16):
    """Record the worst magnitude of a step. Float arrays hold one impulse response per row."""
    if values.dtype.kind == 'f':
        GAINS[key] = max(GAINS.get(key, 0.0), float(np.abs(values).sum(axis=0).max()))
        return
    low, high = int(values.min()), int(values.max())
    assert -(1 << (bits - 1)) <= low and high < (1 << (bits - 1)), f'{key} leaves {bits} bits: {low}..{high}'
    PEAKS[key] = max(PEAKS.get(key, 0), -low, high)


def product(k, t, shift=10):
    if t.dtype.kind == 'f':
        return k * t / (1 << shift)
    return (k * t + (1 << (shift - 1))) >> shift


def right_neighbour(v):
    return np.concatenate([v[..., 1:], v[..., -1:]], axis=-1)


def left_neighbour(v):
    return np.concatenate([v[..., :1], v[..., :-1]], axis=-1)


def lift_step(key, k, target, t):
    note(key + ' sum', t, bits=17)
    p = product(k, t)
    note(key + ' product', p)
    target = target + p
    note(key, target)
    return target


# ONE LIFTING LEVEL
def lift_level(x, tag):
    s = x[..., 0::2]
    d = x[..., 1::2]
    d = lift_step(tag + ' alpha', ALPHA, d, s + right_neighbour(s))
    s = lift_step(tag + ' beta', BETA, s, left_neighbour(d) + d)
    d = lift_step(tag + ' gamma', GAMMA, d, s + right_neighbour(s))
    s = lift_step(tag + ' delta', DELTA, s, left_neighbour(d) + d)
    return s, d


# TWO-LEVEL PACKET
def packet(x, tag):
    """Q.4 line(s) in, Q.2 codes out in band order LL, LH, HL, HH; also returns the Q.4 level-1 result L, H."""
    s, d = lift_level(x, tag + ' level1')
    low = product(ZETA_LOW, s)
    high = product(ZETA_HIGH, d)
    note(tag + ' level1 scale', np.concatenate([low, high], axis=-1))

    bands = []
    for name, line in (('low', low), ('high', high)):
        s2, d2 = lift_level(line, f'{tag} level2 {name}')
        bands += [product(ZETA_LOW, s2, 12), product(ZETA_HIGH, d2, 12)]
    out = np.concatenate(bands, axis=-1)
    note(tag + ' output', out, bits=12)
    if out.dtype.kind != 'f':
        assert np.abs(out).max() <= CODE_LIMIT, f'{tag} code beyond {CODE_LIMIT}'
    return out, np.concatenate([low, high], axis=-1)


# RANGE AND AZIMUTH LIFTING
def split_samples(samples):
    words = np.asarray(samples, dtype=np.int64).reshape(16, 64)
    i = ((words >> 8) & 0xFF ^ 0x80) - 0x80
    q = (words & 0xFF ^ 0x80) - 0x80
    return i, q


def range_lift(i, q):
    """Lines of 64 samples; range band r sample k lands at column 16r + k."""
    range_i, level1_i = packet(i * 16, 'range')
    range_q, level1_q = packet(q * 16, 'range')
    return range_i, range_q, level1_i, level1_q


def azimuth_lift(range_i, range_q):
    """Columns of 16 lines; azimuth band a line j lands at line 4a + j."""
    azimuth_i, level1_i = packet(range_i.T * 4, 'azimuth')
    azimuth_q, level1_q = packet(range_q.T * 4, 'azimuth')
    return azimuth_i.T, azimuth_q.T, level1_i.T, level1_q.T


# TILE BUFFER WORDS
def bank_words(coef_i, coef_q):
    """48-bit words of one tile pair: banks[bank][address], bank = (l ^ c) & 1, address = 16l + c/2."""
    banks = [[0] * 256 for _ in range(2)]
    for line in range(16):
        for pair in range(32):
            word = 0
            for half in range(2):
                column = 2 * pair + half
                word |= (int(coef_i[line, column]) & 0xFFF) << (24 * half)
                word |= (int(coef_q[line, column]) & 0xFFF) << (24 * half + 12)
            banks[(line ^ pair) & 1][16 * line + (pair >> 1)] = word
    return banks


# SUBBAND STATISTICS
def subband(coef, s):
    a, r = divmod(s, 4)
    return coef[4 * a:4 * a + 4, 16 * r:16 * r + 16]


def subband_stats(coef_i, coef_q):
    sumsq, ormag = [], []
    for s in range(16):
        block = np.concatenate([subband(coef_i, s).ravel(), subband(coef_q, s).ravel()])
        sumsq.append(int((block * block).sum()))
        ormag.append(int(np.bitwise_or.reduce(np.abs(block))))
        assert sumsq[-1] < 1 << 27 and ormag[-1] < 1 << 11
    return sumsq, ormag


def top_planes(ormag):
    return [m.bit_length() - 1 for m in ormag]


def l4(x):
    if x == 0:
        return 0
    n = x.bit_length()
    return 4 * (n - 1) + (((x << 2) >> (n - 1)) & 3)


def demand(sumsq, floor):
    value = 1 + sum(max(l4(x) - floor, 0) for x in sumsq)
    assert value < 1 << 16
    return value


# ALLOCATION
def allocate(top, budget, pass_limit=PASS_LIMIT):
    for threshold in range(12):
        planes = [max(0, t - threshold + 1) for t in top]
        passes = sum(max(2 * p - 1, 0) for p in planes)
        if 4 * sum(planes) <= budget and passes <= pass_limit:
            return threshold, planes, passes
    raise AssertionError('threshold 11 always fits')


# BIT-PLANE CODER
def coder_order(coef_i, coef_q, s):
    """Lines 4a..4a+3, columns 16r..16r+15, I before Q of each column."""
    return np.stack([subband(coef_i, s), subband(coef_q, s)], axis=-1).ravel()


def pass_bits(coef, bit_position, refinement):
    magnitude = np.abs(coef)
    bit = (magnitude >> bit_position) & 1
    significant = (magnitude >> (bit_position + 1)) != 0
    if refinement:
        return bit[significant]
    pairs = np.stack([bit, (coef < 0).astype(np.int64)], axis=1)
    keep = np.stack([~significant, ~significant & (bit == 1)], axis=1)
    return pairs[keep]


def coder_bits(coef_i, coef_q, top, planes):
    chunks = [np.zeros(0, dtype=np.int64)]
    for k in range(max(planes)):
        active = [s for s in range(16) if planes[s] > k]
        for refinement in (False, True):
            if refinement and k == 0:
                continue
            for s in active:
                chunks.append(pass_bits(coder_order(coef_i, coef_q, s), top[s] - k, refinement))
    return np.concatenate(chunks)


def pack_words(bits, budget):
    """First 32*budget bits, MSB first; a short last word is padded with zeros."""
    bits = bits[:32 * budget]
    bits = np.concatenate([bits, np.zeros(-len(bits) % 32, dtype=np.int64)])
    weights = np.array([1 << (31 - j) for j in range(32)], dtype=np.int64)
    return [int(w) for w in bits.reshape(-1, 32) @ weights]


# LANE HEADER
def lane_header(tile_number, demand_value, budget, threshold, passes, top, cut_count=0, dropped_count=0,
                cycles_left=0):
    codes = [t + 1 for t in top]
    return [
        (tile_number & 0xFFFF) << 16 | demand_value,
        budget << 23 | threshold << 19 | passes << 12 | min(cycles_left, 4095),
        sum(codes[s] << (28 - 4 * s) for s in range(8)),
        sum(codes[8 + s] << (28 - 4 * s) for s in range(8)),
        (cut_count & 0xFF) << 24 | (dropped_count & 0xFF) << 16,
    ]


# LANE
def lane_front(samples, floor):
    """Everything up to the demand report."""
    tile = {}
    i, q = split_samples(samples)
    tile['range_i'], tile['range_q'], tile['range_level1_i'], tile['range_level1_q'] = range_lift(i, q)
    tile['azimuth_i'], tile['azimuth_q'], tile['azimuth_level1_i'], tile['azimuth_level1_q'] = \
        azimuth_lift(tile['range_i'], tile['range_q'])
    tile['sumsq'], tile['ormag'] = subband_stats(tile['azimuth_i'], tile['azimuth_q'])
    tile['top'] = top_planes(tile['ormag'])
    tile['demand'] = demand(tile['sumsq'], floor)
    return tile


def lane_back(tile, tile_number, budget, skip, dropped_count, pass_limit=PASS_LIMIT):
    """Allocation, coder and header once the budget is back; a skip sends nothing."""
    tile['budget'], tile['skip'] = budget, skip
    if skip:
        tile['threshold'], tile['planes'], tile['passes'], tile['words'] = None, None, None, []
        return tile
    tile['threshold'], tile['planes'], tile['passes'] = allocate(tile['top'], budget, pass_limit)
    bits = coder_bits(tile['azimuth_i'], tile['azimuth_q'], tile['top'], tile['planes'])
    tile['bits_planned'] = len(bits)
    payload = pack_words(bits, budget)
    header = lane_header(tile_number, tile['demand'], budget, tile['threshold'], tile['passes'], tile['top'],
                         0, dropped_count)
    tile['words'] = header + payload
    return tile


# BUDGET DISTRIBUTOR
def report_order(tiles, stagger):
    """Lane i reports tile n at n*2048 + i*stagger cycles; reports of one cycle are served in lane order.

    So aligned lanes are served 0, 1, 2, 3 in every period, and staggered lanes in the order of their starts.
    """
    return [(lane, n) for _, lane, n in sorted((n * TILE_PERIOD + lane * stagger, lane, n)
                                               for lane in range(4) for n in range(tiles))]


def budget_distributor(reports, rate, mask):
    """reports: (lane, demand, queue_full) in service order. Returns (skip, words, stored demands) per report.

    A share uses the newest demand of every lane: this period's for the lane itself and the lanes served before
    it, the previous period's for the others, and 512 for a lane that has not reported since reset.
    """
    stored = [STORED_DEMAND_RESET] * 4
    grants = []
    enabled = [j for j in range(4) if mask >> j & 1]
    for lane, demand_value, queue_full in reports:
        stored[lane] = demand_value
        if lane not in enabled or queue_full:
            grants.append((True, 0, list(stored)))
            continue
        total = sum(stored[j] for j in enabled)
        share = max(rate - 13 * len(enabled), 0) * demand_value // total
        grants.append((False, min(share, GRANT_LIMIT), list(stored)))
    return grants


# MERGER
def crc16(words):
    crc = 0xFFFF
    for word in words:
        for byte in word.to_bytes(4, 'big'):
            crc ^= byte << 8
            for _ in range(8):
                crc = (crc << 1 ^ 0x1021 if crc & 0x8000 else crc << 1) & 0xFFFF
    return crc


def segments(lane, tile_streams, seq=0):
    """Each tile's stream split into segments of up to 64 words from its first word."""
    out = []
    for words in tile_streams:
        for start in range(0, len(words), SEGMENT_WORDS):
            payload = words[start:start + SEGMENT_WORDS]
            first = start == 0
            last = start + SEGMENT_WORDS >= len(words)
            header = SEGMENT_SYNC << 20 | lane << 18 | first << 17 | last << 16 | (seq & 15) << 12 | len(payload)
            out.append([header] + payload + [crc16([header] + payload)])
            seq += 1
    return out


def tile_number(starts_seen):
    """Tile starts seen with fe_valid since reset, this one included."""
    return (starts_seen - 1) & 0xFFFF


# CASE
def run_case(params, inputs, pass_limit=PASS_LIMIT):
    """params: rate, mask, floor, tiles, stagger. inputs[lane][n]: 1024 sample words."""
    rate, mask, floor, tiles, stagger = params
    lanes = [[lane_front(inputs[lane][n], floor) for n in range(tiles)] for lane in range(4)]

    order = report_order(tiles, stagger)
    grants = budget_distributor([(lane, lanes[lane][n]['demand'], False) for lane, n in order], rate, mask)
    for (lane, n), (skip, words, stored) in zip(order, grants):
        lanes[lane][n]['grant'] = (skip, words)
        lanes[lane][n]['stored'] = stored

    for lane in range(4):
        dropped = 0
        for n, tile in enumerate(lanes[lane]):
            skip, words = tile['grant']
            lane_back(tile, tile_number(n + 1), words, skip, dropped, pass_limit)
            dropped += skip
    return lanes, order


# FILES
def read_hex(path):
    values = []
    with open(path) as f:
        for line in f:
            line = line.split('//')[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def write_hex(path, title, values, digits):
    with open(path, 'w') as f:
        f.write(f'// {title}\n')
        for v in values:
            f.write(f'{v & ((1 << 4 * digits) - 1):0{digits}x}\n')


def load_case(name):
    folder = name if os.path.isdir(name) else os.path.join(os.path.dirname(os.path.abspath(__file__)), '..',
                                                          'tests', 'cases', name)
    params = read_hex(os.path.join(folder, 'params.hex'))
    tiles = params[3]
    inputs = []
    for lane in range(4):
        samples = read_hex(os.path.join(folder, f'lane{lane}_in.hex'))
        assert len(samples) == 1024 * tiles
        inputs.append([samples[1024 * n:1024 * (n + 1)] for n in range(tiles)])
    return params, inputs


def complex_words(coef_i, coef_q, bits):
    mask = (1 << bits) - 1
    return [(int(q) & mask) << bits | (int(i) & mask) for i, q in zip(coef_i.ravel(), coef_q.ravel())]


def dump_case(folder, lanes, order, params):
    for lane, tiles in enumerate(lanes):
        for n, tile in enumerate(tiles):
            where = os.path.join(folder, f'lane{lane}', f'tile{n}')
            os.makedirs(where, exist_ok=True)

            def put(name, title, values, digits):
                write_hex(os.path.join(where, name), f'lane {lane} tile {n}: {title}', values, digits)

            put('range_level1.hex', 'range level 1, Q.4 {Q,I}, line-major, columns L0..L31 H0..H31',
                complex_words(tile['range_level1_i'], tile['range_level1_q'], 16), 8)
            put('range.hex', 'range-lifted tile, Q.2 {Q,I}, line-major, column 16r+k',
                complex_words(tile['range_i'], tile['range_q'], 12), 6)
            banks = bank_words(tile['range_i'], tile['range_q'])
            put('range_banks.hex', 'range-lifted bank words, index 256*bank+address', banks[0] + banks[1], 12)
            put('azimuth_level1.hex', 'azimuth level 1, Q.4 {Q,I}, rows L0..L7 H0..H7 of 64 columns each',
                complex_words(tile['azimuth_level1_i'], tile['azimuth_level1_q'], 16), 8)
            put('azimuth.hex', 'azimuth-lifted tile, Q.2 {Q,I}, line 4a+j, column 16r+k',
                complex_words(tile['azimuth_i'], tile['azimuth_q'], 12), 6)
            banks = bank_words(tile['azimuth_i'], tile['azimuth_q'])
            put('azimuth_banks.hex', 'azimuth-lifted bank words, index 256*bank+address', banks[0] + banks[1], 12)
            put('sumsq.hex', 'sumsq per subband', tile['sumsq'], 7)
            put('ormag.hex', 'ormag per subband', tile['ormag'], 3)
            put('top.hex', 'top code T+1 per subband', [t + 1 for t in tile['top']], 1)
            skip, words = tile['grant']
            put('alloc.hex', 'demand, {skip,budget}, P, passes_planned', [
                tile['demand'], skip << 9 | words, tile['threshold'] or 0, tile['passes'] or 0], 4)
            put('planes.hex', 'planes per subband', tile['planes'] or [0] * 16, 1)
            put('stream.hex', 'lane stream words, cycles_left 0', tile['words'], 8)

    with open(os.path.join(folder, 'distributor.txt'), 'w') as f:
        rate, mask, floor, count, stagger = params
        f.write(f'R {rate}  mask {mask:x}  floor {floor}  stagger {stagger}\n')
        f.write('lane tile demand  stored d0..d3            skip grant\n')
        for lane, n in order:
            tile = lanes[lane][n]
            stored = ' '.join(f'{d:5d}' for d in tile['stored'])
            skip, words = tile['grant']
            f.write(f'{lane:4d} {n:4d} {tile["demand"]:6d}  {stored}  {int(skip):4d} {words:5d}\n')

    for lane, tiles in enumerate(lanes):
        words = [w for segment in segments(lane, [t['words'] for t in tiles]) for w in segment]
        write_hex(os.path.join(folder, f'lane{lane}_segments.hex'),
                  f'lane {lane} segments: header, payload, trailer (cycles_left 0 in the CRC)', words, 8)


# GROWTH AND CONSTANT REPORT
def constant_gains():
    a, b, g, d = (CONSTANTS[name][0] / 1024 for name in ('alpha', 'beta', 'gamma', 'delta'))
    dc_d = 1 + 2 * a
    dc_s = 1 + 2 * b * dc_d
    dc_d = dc_d + 2 * g * dc_s
    dc_s = dc_s + 2 * d * dc_d
    ny_d = -1 + 2 * a
    ny_s = 1 + 2 * b * ny_d
    ny_d = ny_d + 2 * g * ny_s
    return dc_s, ny_d


def equivalent_filters():
    """Two-level packet taps in real arithmetic: [input, output], range in codes per sample, azimuth code to code."""
    GAINS.clear()
    range_taps, _ = packet(np.eye(64) * 16, 'range')
    azimuth_taps, _ = packet(np.eye(16) * 4, 'azimuth')
    return range_taps, azimuth_taps


def impulse_gains():
    range_taps, azimuth_taps = equivalent_filters()
    return np.abs(range_taps).sum(axis=0) / 4, np.abs(azimuth_taps).sum(axis=0)


def print_report(cases_run):
    print('CONSTANTS')
    dc_gain, nyquist_gain = constant_gains()
    exact = dict(EXACT, zeta_low=1 / dc_gain, zeta_high=1 / nyquist_gain)
    print(f'  {"name":9s} {"k":>6s} {"value":>12s} {"exact":>12s} {"error":>11s} {"relative":>9s}')
    for name, (k, terms) in CONSTANTS.items():
        assert abs(sum(terms) * 1024 - k) < 1e-9
        print(f'  {name:9s} {k:6d} {k / 1024:12.9f} {exact[name]:12.9f} {k / 1024 - exact[name]:11.3e} '
              f'{(k / 1024 - exact[name]) / exact[name]:9.2e}')
    print(f'  DC gain of s2 {dc_gain:.5f}, Nyquist gain of d2 {nyquist_gain:.5f} (approximate alpha..delta)')

    range_gain, azimuth_gain = impulse_gains()
    print('GROWTH (sum of absolute taps of the two-level equivalent filters, boundaries included)')
    for name, gain, size in (('range', range_gain, 16), ('azimuth', azimuth_gain, 4)):
        per_band = ' '.join(f'{gain[size * b:size * (b + 1)].max():.4f}' for b in range(4))
        print(f'  {name:8s} worst {gain.max():.4f}  per band LL LH HL HH: {per_band}')
    both = range_gain.max() * azimuth_gain.max()
    print(f'  2-D product {both:.4f}: |c| <= {128 * both:.1f} real, {512 * both:.1f} in Q.2 codes '
          f'(asserted limit {CODE_LIMIT})')

    print('WORST MAGNITUDES PER STEP (bound from taps without rounding; observed over the cases run)')
    range_code_bound = 128 * 4 * range_gain.max()
    print(f'  {"step":36s} {"bound":>8s} {"observed":>9s} {"bits":>5s}')
    for key in GAINS:
        scale = 128 if key.startswith('range') else range_code_bound
        observed = PEAKS.get(key)
        text = f'{observed:9d}' if observed is not None else f'{"-":>9s}'
        width = 17 if key.endswith('sum') else 12 if key.endswith('output') else 16
        print(f'  {key:36s} {GAINS[key] * scale:8.1f} {text} {width:5d}')

    for name, lanes, seconds in cases_run:
        thresholds = [t['threshold'] for tiles in lanes for t in tiles if not t['skip']]
        passes = [t['passes'] for tiles in lanes for t in tiles if not t['skip']]
        grants = [t['grant'][1] for tiles in lanes for t in tiles if not t['skip']]
        skips = sum(t['skip'] for tiles in lanes for t in tiles)
        print(f'CASE {name}: {len(thresholds)} coded tiles, {skips} skipped, {seconds:.2f} s')
        print(f'  P histogram {histogram(thresholds)}')
        print(f'  passes_planned histogram {histogram(passes)}')
        print(f'  grants min {min(grants, default=0)} max {max(grants, default=0)}, '
              f'pass limit binding in {sum(pass_limit_binds(t) for tiles in lanes for t in tiles)} tiles')


def histogram(values):
    return ' '.join(f'{v}:{values.count(v)}' for v in sorted(set(values)))


def pass_limit_binds(tile):
    return not tile['skip'] and allocate(tile['top'], tile['budget'], 10**6)[0] < tile['threshold']


DUMP_HELP = """examples:
  baq_model.py --report --case all
  baq_model.py --dump build/model/workload --case workload

files written by --dump (one value per line after a comment line, two's complement):
  DIR/lane<i>/tile<n>/range_level1.hex    16 x 64 {Q[15:0], I[15:0]} Q.4, line-major, columns L0..L31 H0..H31
  DIR/lane<i>/tile<n>/range.hex           16 x 64 {Q[11:0], I[11:0]} Q.2, line-major, column 16r + k
  DIR/lane<i>/tile<n>/range_banks.hex     512 48-bit bank words after range lifting, index 256*bank + address
  DIR/lane<i>/tile<n>/azimuth_level1.hex  16 x 64 Q.4, rows L0..L7 H0..H7 of azimuth level 1, 64 columns each
  DIR/lane<i>/tile<n>/azimuth.hex         16 x 64 Q.2, line 4a + j, column 16r + k
  DIR/lane<i>/tile<n>/azimuth_banks.hex   bank words after azimuth lifting
  DIR/lane<i>/tile<n>/sumsq.hex, ormag.hex, top.hex (T + 1), planes.hex: 16 values, subband s = 4a + r
  DIR/lane<i>/tile<n>/alloc.hex           demand, {skip, budget[8:0]}, P, passes_planned
  DIR/lane<i>/tile<n>/stream.hex          lane header and payload words (cycles_left 0)
  DIR/distributor.txt                     reports in service order with the stored demands each share used
  DIR/lane<i>_segments.hex                merger segments of the lane (cycles_left 0 inside the CRC)
"""


def main():
    parser = argparse.ArgumentParser(
        formatter_class=argparse.RawDescriptionHelpFormatter,
        description='Bit-exact model of the Lynchet-BAQ lane and top. It runs cases written by gen_cases.py\n'
                    '(tests/cases/NAME), writes their intermediate results as hex text, and prints the growth\n'
                    'bound, the constant errors and the worst intermediate magnitudes.',
        epilog=DUMP_HELP)
    parser.add_argument('--case', action='append', default=[],
                        help='case name under tests/cases or a case folder; "all" runs every case (repeatable)')
    parser.add_argument('--dump', metavar='DIR', help='write the intermediates of the case to DIR/lane<i>/tile<n>/')
    parser.add_argument('--report', action='store_true', help='print constants, growth bound and worst magnitudes')
    parser.add_argument('--pass-limit', type=int, default=PASS_LIMIT, help='pass limit N (default 80)')
    args = parser.parse_args()

    names = args.case
    if 'all' in names:
        root = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')
        names = sorted(os.listdir(root))
    if args.dump and len(names) != 1:
        parser.error('--dump needs exactly one --case')
    if not names and not args.report:
        parser.error('nothing to do')

    cases_run = []
    for name in names:
        start = time.time()
        params, inputs = load_case(name)
        lanes, order = run_case(params, inputs, args.pass_limit)
        if args.dump:
            dump_case(args.dump, lanes, order, params)
        cases_run.append((os.path.basename(os.path.normpath(name)), lanes, time.time() - start))
    if args.report:
        print_report(cases_run)


if __name__ == '__main__':
    sys.exit(main())
