#!/usr/bin/env python3
import argparse
import collections
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / 'model'))
import hevc_loopfilter as lf  # noqa: E402

MAX_SAMPLE = 1023


# WORD PACKING

def pack(fields):
    # Fields from the most significant end, as the testbench unpacks them.
    word = 0
    width = 0
    for value, bits in fields:
        assert 0 <= value < (1 << bits), (value, bits)
        word = (word << bits) | value
        width += bits
    assert width % 4 == 0, width
    return f'{word:0{width // 4}x}'


def signed(value, bits):
    assert -(1 << (bits - 1)) <= value < (1 << (bits - 1)), (value, bits)
    return value & ((1 << bits) - 1)


def samples(values):
    # Element 0 in the low bits, as in a packed array.
    word = 0
    for index, value in enumerate(values):
        word |= int(value) << (10 * index)
    return word


def clip(value):
    return max(0, min(MAX_SAMPLE, value))


def flatten(lines):
    return [int(value) for line in lines for value in line]


# SAMPLE SHAPES

def side_line(rng, base, slope, noise):
    # Samples at distance 0 to 3 from the edge on one side.
    return [clip(base + slope * i + rng.randint(-noise, noise)) for i in range(4)]


def edge_lines(rng, lines, shape):
    if shape == 'random':
        return ([[rng.randint(0, MAX_SAMPLE) for _ in range(4)] for _ in range(lines)],
                [[rng.randint(0, MAX_SAMPLE) for _ in range(4)] for _ in range(lines)])
    if shape == 'rail':
        level = rng.choice([rng.randint(0, 24), rng.randint(MAX_SAMPLE - 24, MAX_SAMPLE)])
    else:
        level = rng.randint(0, MAX_SAMPLE)
    step = rng.choice([0, 1, 2, 4, 8, 16, 32, 64, 128, 256]) * rng.choice([-1, 1])
    step += rng.randint(-3, 3)
    slope = rng.randint(-4, 4)
    noise = {'flat': 0, 'smooth': rng.randint(0, 2), 'split': rng.randint(0, 2), 'textured': rng.randint(3, 24),
             'rail': rng.randint(0, 6)}[shape]
    p = []
    q = []
    for line in range(lines):
        # Luma decisions read lines 0 and 3 only, so lines 1 and 2 may be far rougher.
        line_noise = rng.randint(16, 160) if shape == 'split' and line in (1, 2) else noise
        p.append(side_line(rng, level, -slope, line_noise))
        q.append(side_line(rng, level + step, slope, line_noise))
    return p, q


# LUMA

def luma_vector(rng):
    shape = rng.choices(['flat', 'smooth', 'split', 'textured', 'rail', 'random'], [2, 4, 3, 3, 2, 1])[0]
    p, q = edge_lines(rng, 4, shape)
    full_range = rng.random() < 0.05
    qp = rng.randint(-64, 63) if full_range else rng.randint(-12, 51)
    beta_offset = rng.randint(-8, 7) if full_range else rng.randint(-6, 6)
    tc_offset = rng.randint(-8, 7) if full_range else rng.randint(-6, 6)
    bs = rng.choices([0, 1, 2], [1, 6, 6])[0]
    enable = int(rng.random() < 0.95)
    bypass_p = int(rng.random() < 0.1)
    bypass_q = int(rng.random() < 0.1)
    return dict(p=p, q=q, qp=qp, beta_offset=beta_offset, tc_offset=tc_offset, bs=bs,
                enable=enable, bypass_p=bypass_p, bypass_q=bypass_q)


def luma_class(vector):
    if not vector['enable'] or vector['bs'] == 0:
        return 'pass'
    beta, tc = lf.luma_thresholds(vector['bs'], vector['qp'], vector['beta_offset'], vector['tc_offset'])
    d_e = lf.luma_decisions([vector['p']], [vector['q']], beta, tc)[0]
    return ['off', 'weak', 'strong'][int(d_e[0])]


def luma_word(vector):
    p = vector['p']
    q = vector['q']
    if vector['enable']:
        out_p, out_q = lf.luma_edge_segment(p, q, vector['bs'], vector['qp'], vector['beta_offset'],
                                            vector['tc_offset'], bool(vector['bypass_p']), bool(vector['bypass_q']))
    else:
        out_p, out_q = p, q
    return pack([
        (1, 4),
        (vector['enable'], 1),
        (vector['bypass_q'], 1),
        (vector['bypass_p'], 1),
        (vector['bs'], 2),
        (signed(vector['qp'], 7), 7),
        (signed(vector['beta_offset'], 4), 4),
        (signed(vector['tc_offset'], 4), 4),
        (samples(flatten(p)), 160),
        (samples(flatten(q)), 160),
        (samples(flatten(out_p)), 160),
        (samples(flatten(out_q)), 160),
    ]), [flatten(p) != flatten(out_p), flatten(q) != flatten(out_q)]


def luma_vectors(rng, count):
    quota = {'pass': count // 20, 'off': count // 5, 'weak': count * 9 // 20}
    quota['strong'] = count - sum(quota.values())
    words = []
    stats = collections.Counter()
    while len(words) < count:
        vector = luma_vector(rng)
        kind = luma_class(vector)
        if stats[kind] >= quota[kind]:
            continue
        stats[kind] += 1
        word, changed = luma_word(vector)
        stats['changed'] += any(changed)
        stats['bypass_p'] += vector['bypass_p']
        stats['bypass_q'] += vector['bypass_q']
        words.append(word)
    return words, stats


# CHROMA

def chroma_vectors(rng, count, lines):
    words = []
    stats = collections.Counter()
    for _ in range(count):
        shape = rng.choices(['flat', 'smooth', 'textured', 'rail', 'random'], [1, 4, 3, 2, 1])[0]
        p, q = edge_lines(rng, lines, shape)
        full_range = rng.random() < 0.05
        qp = rng.randint(-64, 63) if full_range else rng.choice([rng.randint(-12, 51), rng.randint(16, 51)])
        c_qp_offset = rng.randint(-16, 15) if full_range else rng.randint(-12, 12)
        tc_offset = rng.randint(-8, 7) if full_range else rng.randint(-6, 6)
        enable = int(rng.random() < 0.9)
        bypass_p = int(rng.random() < 0.1)
        bypass_q = int(rng.random() < 0.1)
        tc = int(lf.chroma_tc(qp, c_qp_offset, tc_offset))
        out_p0 = []
        out_q0 = []
        for line in range(lines):
            new_p0, new_q0 = lf.chroma_edge_line(p[line][1], p[line][0], q[line][0], q[line][1], tc)
            out_p0.append(int(new_p0) if enable and not bypass_p else p[line][0])
            out_q0.append(int(new_q0) if enable and not bypass_q else q[line][0])
        stats['tc_zero'] += tc == 0
        stats['changed'] += any(out_p0[k] != p[k][0] or out_q0[k] != q[k][0] for k in range(lines))
        words.append(pack([
            (1, 4),
            (0, 1),
            (enable, 1),
            (bypass_q, 1),
            (bypass_p, 1),
            (signed(qp, 7), 7),
            (signed(c_qp_offset, 5), 5),
            (signed(tc_offset, 4), 4),
            (samples([line[1] for line in p]), 10 * lines),
            (samples([line[0] for line in p]), 10 * lines),
            (samples([line[0] for line in q]), 10 * lines),
            (samples([line[1] for line in q]), 10 * lines),
            (samples(out_p0), 10 * lines),
            (samples(out_q0), 10 * lines),
        ]))
    return words, stats


# SAO

def sao_vectors(rng, count):
    words = []
    stats = collections.Counter()
    for _ in range(count):
        sao_type = rng.choices([0, 1, 2, 3], [1, 4, 4, 1])[0]
        apply = int(rng.random() < 0.9)
        position = rng.randint(0, 31)
        offsets = [rng.randint(-32, 31) if rng.random() < 0.05 else rng.randint(-31, 31) for _ in range(4)]
        if rng.random() < 0.15:
            center = rng.choice([rng.randint(0, 31), rng.randint(MAX_SAMPLE - 31, MAX_SAMPLE)])
        else:
            center = rng.randint(0, MAX_SAMPLE)
        if sao_type == 1 and rng.random() < 0.5:
            center = clip(((position + rng.randint(-1, 4)) % 32) * 32 + rng.randint(0, 31))
        neighbours = []
        for _ in range(2):
            relation = rng.choice(['equal', 'near', 'far'])
            if relation == 'equal':
                neighbours.append(center)
            elif relation == 'near':
                neighbours.append(clip(center + rng.choice([-1, 1]) * rng.randint(1, 3)))
            else:
                neighbours.append(rng.randint(0, MAX_SAMPLE))
        a, b = neighbours
        result = int(lf.sao_sample(center, sao_type, position, offsets, a, b, True, not apply))
        stats[f'type{sao_type}'] += 1
        stats['changed'] += result != center
        stats['clipped'] += result in (0, MAX_SAMPLE) and result != center
        words.append(pack([
            (1, 4),
            (apply, 1),
            (sao_type, 2),
            (position, 5),
            (sum(signed(value, 6) << (6 * index) for index, value in enumerate(offsets)), 24),
            (center, 10),
            (a, 10),
            (b, 10),
            (result, 10),
        ]))
    return words, stats


# MAIN

def write(path, words):
    header = '// Generated by tb/unit/gen_kernel_vectors.py from model/hevc_loopfilter.py.\n'
    path.write_text(header + ''.join(word + '\n' for word in words))


def main():
    parser = argparse.ArgumentParser(description='Write the kernel test vectors from the reference model.')
    parser.add_argument('--out', type=Path, required=True)
    parser.add_argument('--seed', type=int, default=2)
    parser.add_argument('--luma', type=int, default=2000)
    parser.add_argument('--chroma', type=int, default=3000)
    parser.add_argument('--sao', type=int, default=4000)
    parser.add_argument('--chroma-lines', type=int, default=2)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    for name, (words, stats) in (
            ('luma_edge_filter', luma_vectors(rng, args.luma)),
            ('chroma_edge_filter', chroma_vectors(rng, args.chroma, args.chroma_lines)),
            ('sao_lane', sao_vectors(rng, args.sao))):
        write(args.out / f'{name}.hex', words)
        summary = ' '.join(f'{key}={stats[key]}' for key in sorted(stats))
        print(f'{name}: {len(words)} vectors, {summary}')


if __name__ == '__main__':
    main()
