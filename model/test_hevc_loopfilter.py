import os
import sys
import traceback

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import hevc_loopfilter as lf  # noqa: E402
import ilf_ref  # noqa: E402

CASES = os.path.join(HERE, '..', 'tests', 'cases')


# HELPERS

def same(got, want):
    got = np.asarray(got).tolist()
    assert got == want, f'got {got}, want {want}'


def segment(values):
    return [list(values)] * 4


def blank_fields(width, height, log2_ctu):
    blocks = (height // 4, width // 4)
    ctus = (-(-height >> log2_ctu), -(-width >> log2_ctu))
    zero = np.zeros(blocks, dtype=np.int64)
    ctu_zero = np.zeros(ctus, dtype=np.int64)
    return lf.PictureFields(
        log2_ctu=log2_ctu,
        bs_left=zero.copy(), bs_top=zero.copy(), qp_left=zero.copy(), qp_top=zero.copy(),
        bypass=zero.copy(), bypass_left=zero.copy(), bypass_top=zero.copy(),
        deblocking_disabled=ctu_zero.copy(), beta_offset_div2=ctu_zero.copy(), tc_offset_div2=ctu_zero.copy(),
        cb_qp_offset=ctu_zero.copy(), cr_qp_offset=ctu_zero.copy(), sao_avail=ctu_zero.copy(),
        sao_type=np.zeros((3,) + ctus, dtype=np.int64), sao_position=np.zeros((3,) + ctus, dtype=np.int64),
        sao_offsets=np.zeros((3,) + ctus + (4,), dtype=np.int64))


def flat_planes(width, height, value=512):
    return (np.full((height, width), value, dtype=np.int64),
            np.full((height // 2, width // 2), value, dtype=np.int64),
            np.full((height // 2, width // 2), value, dtype=np.int64))


# HAND-WORKED LUMA SEGMENTS

def test_thresholds():
    # QP 37: beta' 36, tc' 4 at bS 1 and 5 at bS 2 (index 39), times 4 at 10 bits
    same(lf.luma_thresholds(2, 37, 0, 0), [144, 20])
    same(lf.luma_thresholds(1, 37, 0, 0), [144, 16])
    same(lf.luma_thresholds(1, 20, 0, 0), [40, 4])
    same(lf.luma_thresholds(2, -12, 0, 0), [0, 0])
    same(lf.luma_thresholds(2, 51, 0, 6), [256, 96])
    same(lf.luma_thresholds(1, 30, -6, 0), [32, 8])
    same(lf.luma_thresholds(1, 17, 6, -1), [80, 0])


def test_luma_strong():
    p = segment([500, 502, 504, 506])
    q = segment([540, 542, 544, 546])
    same(lf.luma_decisions(p, q, 144, 20), [2, True, True])
    out_p, out_q = lf.luma_edge_segment(p, q, 2, 37, 0, 0, False, False)
    same(out_p, segment([516, 512, 508, 506]))
    same(out_q, segment([526, 532, 538, 546]))


def test_luma_weak():
    p = segment([500, 510, 512, 530])
    q = segment([560, 556, 550, 540])
    same(lf.luma_decisions(p, q, 144, 16), [1, True, True])
    out_p, out_q = lf.luma_edge_segment(p, q, 1, 37, 0, 0, False, False)
    same(out_p, segment([516, 516, 512, 530]))
    same(out_q, segment([544, 548, 550, 540]))


def test_luma_weak_too_large():
    # delta 45 is not below 10 * tc = 40, so the lines stay as they are
    p = segment([300, 300, 300, 300])
    q = segment([420, 420, 420, 420])
    same(lf.luma_decisions(p, q, 40, 4), [1, True, True])
    out_p, out_q = lf.luma_edge_segment(p, q, 1, 20, 0, 0, False, False)
    same(out_p, p)
    same(out_q, q)


def test_luma_weak_one_side():
    # dp = 32 is not below 27, so p1 stays
    p = segment([500, 508, 500, 520])
    q = segment([560, 556, 550, 540])
    same(lf.luma_decisions(p, q, 144, 16), [1, False, True])
    out_p, out_q = lf.luma_edge_segment(p, q, 1, 37, 0, 0, False, False)
    same(out_p, segment([516, 508, 500, 520]))
    same(out_q, segment([544, 548, 550, 540]))


def test_luma_busy_edge():
    p = segment([500, 540, 500, 540])
    q = segment([500, 500, 500, 500])
    same(lf.luma_decisions(p, q, 144, 20), [0, False, False])
    out_p, out_q = lf.luma_edge_segment(p, q, 2, 37, 0, 0, False, False)
    same(out_p, p)
    same(out_q, q)


def test_luma_bypass_and_bs0():
    p = segment([500, 502, 504, 506])
    q = segment([540, 542, 544, 546])
    out_p, out_q = lf.luma_edge_segment(p, q, 2, 37, 0, 0, True, False)
    same(out_p, p)
    same(out_q, segment([526, 532, 538, 546]))
    out_p, out_q = lf.luma_edge_segment(p, q, 0, 37, 0, 0, False, False)
    same(out_p, p)
    same(out_q, q)


# HAND-WORKED CHROMA

def test_chroma():
    # qPi 37 -> QpC 34, index 36 -> tc' 4
    same(lf.chroma_tc(37, 0, 0), 16)
    # qPi 48 -> QpC 42, index 44 -> tc' 9
    same(lf.chroma_tc(45, 3, 0), 36)
    # qPi 30 -> QpC 29, index 29 - 2 -> tc' 2
    same(lf.chroma_tc(25, 5, -1), 8)
    same(lf.chroma_tc(-12, -12, 0), 0)
    same(lf.chroma_edge_line(400, 410, 450, 452, 16), [424, 436])
    same(lf.chroma_edge_line(100, 100, 300, 300, 8), [108, 292])
    same(lf.chroma_edge_line(1020, 1020, 1000, 900, 30), [1023, 995])


# HAND-WORKED SAO

def test_sao_band():
    offsets = [3, -5, 7, 2]
    same(lf.sao_sample(600, lf.SAO_BAND, 17, offsets), 595)
    same(lf.sao_sample(700, lf.SAO_BAND, 17, offsets), 700)
    same(lf.sao_sample(20, lf.SAO_BAND, 30, offsets), 27)
    same(lf.sao_sample(1020, lf.SAO_BAND, 28, [0, 0, 0, 7]), 1023)
    same(lf.sao_sample(3, lf.SAO_BAND, 0, [-7, 0, 0, 0]), 0)
    same(lf.sao_sample(600, lf.SAO_BAND, 17, offsets, bypass=True), 600)
    same(lf.sao_sample(600, 3, 17, offsets), 600)


def patch_sample(patch, edge_class, offsets):
    (ax, ay), (bx, by) = lf.EDGE_NEIGHBOURS[edge_class]
    return lf.sao_sample(patch[1][1], lf.SAO_EDGE, edge_class, offsets,
                         patch[1 + ay][1 + ax], patch[1 + by][1 + bx])


def test_sao_edge_patch():
    offsets = [6, 3, -2, -7]
    valley = [[510, 520, 530],
              [505, 500, 515],
              [490, 500, 500]]
    same([int(patch_sample(valley, c, offsets)) for c in range(4)], [506, 503, 503, 500])
    peak = [[480, 490, 470],
            [495, 500, 500],
            [460, 500, 520]]
    same([int(patch_sample(peak, c, offsets)) for c in range(4)], [498, 498, 500, 493])
    same(lf.sao_sample(500, lf.SAO_EDGE, 0, offsets, 505, 515, available=False), 500)


# HAND-WORKED PICTURES

def edge_picture(width, height):
    luma, cb, cr = flat_planes(width, height)
    row = [506, 506, 506, 506, 506, 504, 502, 500, 540, 542, 544, 546, 546, 546, 546, 546]
    luma[:, :16] = row
    return luma, cb, cr


def test_picture_vertical_edge():
    luma, cb, cr = edge_picture(16, 8)
    fields = blank_fields(16, 8, 4)
    fields.bs_left[:, 2] = 2
    fields.qp_left[:, 2] = 37
    _, (out, out_cb, _) = lf.filter_picture(luma, cb, cr, fields)
    same(out[:, 4:12], [[506, 508, 512, 516, 526, 532, 538, 546]] * 8)
    same(out_cb, cb.tolist())

    fields.bypass[1, :2] = 1
    fields.bypass_left[1, 2] = 1
    _, (out, _, _) = lf.filter_picture(luma, cb, cr, fields)
    same(out[4:, 4:12], [[506, 504, 502, 500, 526, 532, 538, 546]] * 4)

    fields.deblocking_disabled[0, 0] = 1
    _, (out, _, _) = lf.filter_picture(luma, cb, cr, fields)
    same(out, luma.tolist())


def test_picture_horizontal_edge():
    luma, cb, cr = edge_picture(16, 8)
    fields = blank_fields(8, 16, 4)
    fields.bs_top[2, :] = 2
    fields.qp_top[2, :] = 37
    _, (out, _, _) = lf.filter_picture(luma.T, cb.T, cr.T, fields)
    same(out[4:12, :].T, [[506, 508, 512, 516, 526, 532, 538, 546]] * 8)


def test_picture_chroma_edge():
    # The edge at x = 16 takes the offsets of CTU 1, which holds its q side
    luma, cb, cr = flat_planes(32, 8)
    cb[:, 6:10] = [400, 410, 450, 452]
    cr[:, 6:10] = [100, 100, 300, 300]
    fields = blank_fields(32, 8, 4)
    fields.bs_left[:, 4] = 2
    fields.qp_left[:, 4] = 45
    fields.cb_qp_offset[:] = [[9, 3]]
    fields.cr_qp_offset[:] = [[-12, 3]]
    _, (out_luma, out_cb, out_cr) = lf.filter_picture(luma, cb, cr, fields)
    same(out_luma, luma.tolist())
    same(out_cb[:, 6:10], [[400, 424, 436, 452]] * 4)
    same(out_cr[:, 6:10], [[100, 136, 264, 300]] * 4)

    fields.bs_left[1, 4] = 1
    fields.tc_offset_div2[:] = [[0, -6]]
    _, (_, out_cb, out_cr) = lf.filter_picture(luma, cb, cr, fields)
    # index 42 + 2 - 12 = 32 -> tc' 3
    same(out_cb[:, 6:10], [[400, 422, 438, 452]] * 2 + [[400, 410, 450, 452]] * 2)
    same(out_cr[:, 6:10], [[100, 112, 288, 300]] * 2 + [[100, 100, 300, 300]] * 2)


def test_picture_sao_availability():
    # Two 16x16 CTUs with luma edge class 0. CTU 1 may not look left, CTU 0 may look right.
    luma, cb, cr = flat_planes(32, 16, 500)
    luma[5, 16] = 490
    luma[9, 15] = 490
    luma[3, 0] = 490
    fields = blank_fields(32, 16, 4)
    fields.sao_type[0] = lf.SAO_EDGE
    fields.sao_offsets[0] = [5, 1, -1, -5]
    fields.sao_avail[:] = [[0b100, 0b000]]
    _, (out, _, _) = lf.filter_picture(luma, cb, cr, fields)
    changed = {(y, x): int(out[y, x]) for y, x in zip(*np.nonzero(out != luma))}
    same(changed, {(5, 15): 499, (5, 17): 499, (9, 14): 499, (9, 15): 495, (3, 1): 499})

    fields.bypass[2, 3] = 1
    _, (out, _, _) = lf.filter_picture(luma, cb, cr, fields)
    same(int(out[9, 14]), 500)
    same(int(out[9, 15]), 490)


# CROSS-CHECK AGAINST A PER-SAMPLE LOOP

def loop_deblock(luma, cb, cr, fields):
    luma, cb, cr = luma.copy(), cb.copy(), cr.copy()
    size = 1 << fields.log2_ctu
    height, width = luma.shape

    def ctu_field(field, x, y):
        return int(field[y // size, x // size])

    for vertical in (True, False):
        bs = fields.bs_left if vertical else fields.bs_top
        qp = fields.qp_left if vertical else fields.qp_top
        bypass_p = fields.bypass_left if vertical else fields.bypass_top
        span = width if vertical else height
        along = height if vertical else width

        def at(plane, edge, line, offset):
            return (line, edge + offset) if vertical else (edge + offset, line)

        for edge in range(8, span, 8):
            for line4 in range(0, along, 4):
                x, y = (edge, line4) if vertical else (line4, edge)
                block = (y // 4, x // 4)
                strength = 0 if ctu_field(fields.deblocking_disabled, x, y) else int(bs[block])
                if strength == 0:
                    continue
                p = [[luma[at(luma, edge, line4 + n, -1 - i)] for i in range(4)] for n in range(4)]
                q = [[luma[at(luma, edge, line4 + n, i)] for i in range(4)] for n in range(4)]
                new_p, new_q = lf.luma_edge_segment(
                    p, q, strength, qp[block], ctu_field(fields.beta_offset_div2, x, y),
                    ctu_field(fields.tc_offset_div2, x, y), bypass_p[block], fields.bypass[block])
                for n in range(4):
                    for i in range(4):
                        luma[at(luma, edge, line4 + n, -1 - i)] = new_p[n][i]
                        luma[at(luma, edge, line4 + n, i)] = new_q[n][i]

        for edge in range(16, span, 16):
            for line in range(along // 2):
                x, y = (edge, 2 * line) if vertical else (2 * line, edge)
                block = (y // 4, x // 4)
                if ctu_field(fields.deblocking_disabled, x, y) or bs[block] != 2:
                    continue
                for plane, offsets in ((cb, fields.cb_qp_offset), (cr, fields.cr_qp_offset)):
                    tc = lf.chroma_tc(qp[block], ctu_field(offsets, x, y), ctu_field(fields.tc_offset_div2, x, y))
                    values = [plane[at(plane, edge // 2, line, i)] for i in (-2, -1, 0, 1)]
                    new_p0, new_q0 = lf.chroma_edge_line(*values, tc)
                    if not bypass_p[block]:
                        plane[at(plane, edge // 2, line, -1)] = new_p0
                    if not fields.bypass[block]:
                        plane[at(plane, edge // 2, line, 0)] = new_q0
    return luma, cb, cr


H_POS = {0: (-1, 1), 1: (0, 0), 2: (-1, 1), 3: (1, -1)}
V_POS = {0: (0, 0), 1: (-1, 1), 2: (-1, 1), 3: (-1, 1)}
DIRECTION_BIT = {(0, -1): 0, (-1, 0): 1, (0, 1): 2, (1, 0): 3, (-1, -1): 4, (-1, 1): 5, (1, -1): 6, (1, 1): 7}


def loop_sao(deblocked, component, fields):
    height, width = deblocked.shape
    size = (1 << fields.log2_ctu) // (2 if component else 1)
    block = 2 if component else 4
    out = deblocked.copy()
    for y in range(height):
        for x in range(width):
            r, k = y // size, x // size
            sao_type = int(fields.sao_type[component, r, k])
            position = int(fields.sao_position[component, r, k])
            offsets = [0] + [int(v) for v in fields.sao_offsets[component, r, k]]
            value = int(deblocked[y, x])
            if fields.bypass[y // block, x // block] or sao_type not in (1, 2):
                continue
            if sao_type == 1:
                category = 0
                for j in range(4):
                    if (position + j) & 31 == value >> 5:
                        category = j + 1
            else:
                edge_class = position & 3
                category = 2
                for n in range(2):
                    nx, ny = x + H_POS[edge_class][n], y + V_POS[edge_class][n]
                    if not (0 <= nx < width and 0 <= ny < height):
                        category = None
                        break
                    step = (ny // size - r, nx // size - k)
                    if step != (0, 0) and not (int(fields.sao_avail[r, k]) >> DIRECTION_BIT[step]) & 1:
                        category = None
                        break
                    neighbour = int(deblocked[ny, nx])
                    category += (value > neighbour) - (value < neighbour)
                if category is None:
                    continue
                if category in (0, 1, 2):
                    category = 0 if category == 2 else category + 1
            out[y, x] = min(max(value + offsets[category], 0), 1023)
    return out


def test_against_sample_loop():
    shapes = [(64, 48, 16, 'random', 11), (72, 40, 32, 'random', 12), (136, 72, 64, 'random', 13),
              (48, 48, 16, 'sao_edges', 14), (40, 24, 16, 'random', 15)]
    for width, height, ctu, profile, seed in shapes:
        case = ilf_ref.Case('loop', width, height, ctu, 1, 2, seed, profile)
        stream = ilf_ref.Stream(seed)
        for picture in range(case.pictures):
            planes = ilf_ref.picture_samples(stream, case, -(-height // ctu), -(-width // ctu))
            fields = ilf_ref.picture_fields(stream, case, planes, picture)
            deblocked, output = lf.filter_picture(*planes, fields)
            expected = loop_deblock(*planes, fields)
            for component in range(3):
                same(deblocked[component], expected[component].tolist())
                same(output[component], loop_sao(expected[component], component, fields).tolist())


# CASE FILES READ BACK

def bits(word, lsb, size, signed=False):
    value = (word >> lsb) & ((1 << size) - 1)
    if signed and value >> (size - 1):
        value -= 1 << size
    return value


def read_words(path):
    with open(path) as source:
        return [int(line, 16) for line in source if line.strip() and not line.startswith('//')]


def read_sao(word, lsb):
    offsets = [bits(word, lsb + 7 + 6 * j, 6, signed=True) for j in range(4)]
    return bits(word, lsb, 2), bits(word, lsb + 2, 5), offsets


def read_case(folder):
    config = read_words(os.path.join(folder, 'config.hex'))
    width, height, log2_ctu, lag, pictures = config[:5]
    ctu = 1 << log2_ctu
    columns = -(-width // ctu)
    rows = -(-height // ctu)
    per_ctu = ctu // 4
    block_rows, block_cols = height // 4, width // 4
    planes = [flat_planes(width, height, -1) for _ in range(pictures)]
    fields = [blank_fields(width, height, log2_ctu) for _ in range(pictures)]
    seen = [np.zeros((block_rows, block_cols), dtype=bool) for _ in range(pictures)]
    above = {}

    for port in range(8):
        words = read_words(os.path.join(folder, f'port{port}.hex'))
        same(len(words), config[5 + port])
        position = 0
        for picture in range(pictures):
            for r in range(port, rows, 8):
                for k in range(columns):
                    header = words[position]
                    position += 1
                    same([bits(header, 0, 8), bits(header, 8, 8), bits(header, 16, 1)], [k, r, int(r == 0 and k == 0)])
                    same(bits(header, 238, 34), 0)
                    f = fields[picture]
                    f.deblocking_disabled[r, k] = bits(header, 17, 1)
                    f.beta_offset_div2[r, k] = bits(header, 18, 4, True)
                    f.tc_offset_div2[r, k] = bits(header, 22, 4, True)
                    f.cb_qp_offset[r, k] = bits(header, 26, 5, True)
                    f.cr_qp_offset[r, k] = bits(header, 31, 5, True)
                    f.sao_avail[r, k] = bits(header, 36, 8)
                    for component, lsb in enumerate((52, 83, 114)):
                        sao_type, sao_position, offsets = read_sao(header, lsb)
                        f.sao_type[component, r, k] = sao_type
                        f.sao_position[component, r, k] = sao_position
                        f.sao_offsets[component, r, k] = offsets
                    above[picture, r, k] = [bits(header, 44, 8)]
                    for component, lsb in enumerate((145, 176, 207)):
                        sao_type, sao_position, offsets = read_sao(header, lsb)
                        above[picture, r, k] += [sao_type, sao_position] + offsets

                    first = 0 if k == 0 else per_ctu * k - 1
                    last = block_cols - 1 if k == columns - 1 else per_ctu * k + per_ctu - 2
                    for by in range(per_ctu * r, min(per_ctu * r + per_ctu, block_rows)):
                        for bx in range(first, last + 1):
                            beat = words[position]
                            position += 1
                            assert not seen[picture][by, bx]
                            seen[picture][by, bx] = True
                            luma, cb, cr = planes[picture]
                            for i in range(16):
                                luma[4 * by + i // 4, 4 * bx + i % 4] = bits(beat, 10 * i, 10)
                            for i in range(4):
                                cb[2 * by + i // 2, 2 * bx + i % 2] = bits(beat, 160 + 10 * i, 10)
                                cr[2 * by + i // 2, 2 * bx + i % 2] = bits(beat, 200 + 10 * i, 10)
                            f.bs_left[by, bx] = bits(beat, 240, 2)
                            f.bs_top[by, bx] = bits(beat, 242, 2)
                            f.qp_left[by, bx] = bits(beat, 244, 7, True)
                            f.qp_top[by, bx] = bits(beat, 251, 7, True)
                            f.bypass[by, bx] = bits(beat, 258, 1)
                            f.bypass_left[by, bx] = bits(beat, 259, 1)
                            f.bypass_top[by, bx] = bits(beat, 260, 1)
                            same(bits(beat, 261, 11), 0)
        same(position, len(words))

    # Fields of the CTU above, zero in row 0
    for (picture, r, k), values in above.items():
        f = fields[picture]
        want = [0] * 19
        if r > 0:
            want = [int(f.sao_avail[r - 1, k])]
            for component in range(3):
                want += [int(f.sao_type[component, r - 1, k]), int(f.sao_position[component, r - 1, k])]
                want += f.sao_offsets[component, r - 1, k].tolist()
        same(values, want)

    for picture in range(pictures):
        assert seen[picture].all()
        lf.check_fields(fields[picture], width, height)
    return config, planes, fields


def test_case_files():
    for name in ('s64_small', 's32_partial', 's16_lag3', 'sao_edges'):
        folder = os.path.join(CASES, name)
        config, planes, fields = read_case(folder)
        expected = read_words(os.path.join(folder, 'expected.hex'))
        width, height, pictures = config[0], config[1], config[4]
        case = {c.name: c for c in ilf_ref.CASES}[name]
        same(config[:5], [case.width, case.height, case.ctu.bit_length() - 1, case.lag, case.pictures])
        same(config[14:], [int(case.sustained), 0])
        same(len(expected), config[13])
        same(config[13], pictures * (width // 4) * (height // 4))
        position = 0
        for picture in range(pictures):
            _, (luma, cb, cr) = lf.filter_picture(*planes[picture], fields[picture])
            for by in range(height // 4):
                for bx in range(width // 4):
                    word = expected[position]
                    position += 1
                    got = [bits(word, 10 * i, 10) for i in range(24)]
                    want = luma[4 * by:4 * by + 4, 4 * bx:4 * bx + 4].ravel().tolist()
                    want += cb[2 * by:2 * by + 2, 2 * bx:2 * bx + 2].ravel().tolist()
                    want += cr[2 * by:2 * by + 2, 2 * bx:2 * bx + 2].ravel().tolist()
                    assert got == want, (name, picture, by, bx)


# RUNNER

def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith('test_') and callable(test)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f'PASS {name}')
        except Exception:
            failed += 1
            print(f'FAIL {name}')
            traceback.print_exc()
    print(f'{len(tests) - failed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
