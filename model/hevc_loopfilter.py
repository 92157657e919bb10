from dataclasses import dataclass

import numpy as np

BIT_DEPTH = 10
MAX_SAMPLE = (1 << BIT_DEPTH) - 1
THRESHOLD_SCALE = 1 << (BIT_DEPTH - 8)
BAND_SHIFT = BIT_DEPTH - 5

# THRESHOLD TABLES
BETA_TABLE = np.array(
    [0] * 16
    + list(range(6, 19))
    + list(range(20, 65, 2)),
    dtype=np.int64)
TC_TABLE = np.array(
    [0] * 18
    + [1] * 9
    + [2] * 4
    + [3] * 4
    + [4] * 3
    + [5, 5, 6, 6, 7, 8, 9, 10, 11, 13, 14, 16, 18, 20, 22, 24],
    dtype=np.int64)
CHROMA_QP_30_TO_43 = np.array(
    [29, 30, 31, 32, 33, 33, 34, 34, 35, 35, 36, 36, 37, 37],
    dtype=np.int64)

# SAO TABLES
EDGE_NEIGHBOURS = {            # (dx, dy) of neighbours a and b
    0: ((-1, 0), (1, 0)),
    1: ((0, -1), (0, 1)),
    2: ((-1, -1), (1, 1)),
    3: ((1, -1), (-1, 1)),
}
EDGE_REMAP = np.array([1, 2, 0, 3, 4], dtype=np.int64)
AVAIL_BIT = np.array(          # sao_avail bit by 3 * (row step + 1) + column step + 1
    [4, 1, 5,
     0, -1, 2,
     6, 3, 7],
    dtype=np.int64)

SAO_OFF = 0
SAO_BAND = 1
SAO_EDGE = 2


def _int(value):
    return np.asarray(value, dtype=np.int64)


def _clip_sample(value):
    return np.clip(value, 0, MAX_SAMPLE)


# LUMA DEBLOCKING

def luma_thresholds(bs, qp, beta_offset_div2, tc_offset_div2):
    bs = _int(bs)
    qp = _int(qp)
    beta_index = np.clip(qp + 2 * _int(beta_offset_div2), 0, 51)
    tc_index = np.clip(qp + 2 * (bs - 1) + 2 * _int(tc_offset_div2), 0, 53)
    return BETA_TABLE[beta_index] * THRESHOLD_SCALE, TC_TABLE[tc_index] * THRESHOLD_SCALE


def luma_decisions(p, q, beta, tc):
    p = _int(p)
    q = _int(q)
    beta = _int(beta)
    tc = _int(tc)

    dp = np.abs(p[..., 2] - 2 * p[..., 1] + p[..., 0])
    dq = np.abs(q[..., 2] - 2 * q[..., 1] + q[..., 0])
    dpq0 = dp[..., 0] + dq[..., 0]
    dpq3 = dp[..., 3] + dq[..., 3]
    on = dpq0 + dpq3 < beta

    strong = np.ones(on.shape, dtype=bool)
    for line, dpq in ((0, dpq0), (3, dpq3)):
        flat = np.abs(p[..., line, 3] - p[..., line, 0]) + np.abs(q[..., line, 0] - q[..., line, 3])
        step = np.abs(p[..., line, 0] - q[..., line, 0])
        strong &= (2 * dpq < (beta >> 2)) & (flat < (beta >> 3)) & (step < ((5 * tc + 1) >> 1))

    side = (beta + (beta >> 1)) >> 3
    d_e = np.where(on, np.where(strong, 2, 1), 0)
    d_ep = on & (dp[..., 0] + dp[..., 3] < side)
    d_eq = on & (dq[..., 0] + dq[..., 3] < side)
    return d_e, d_ep, d_eq


def _luma_filter(p, q, bs, qp, beta_offset_div2, tc_offset_div2, bypass_p, bypass_q):
    p = _int(p)
    q = _int(q)
    bs = _int(bs)
    beta, tc = luma_thresholds(bs, qp, beta_offset_div2, tc_offset_div2)
    d_e, d_ep, d_eq = luma_decisions(p, q, beta, tc)
    d_e = np.where(bs > 0, d_e, 0)
    keep_p = np.asarray(bypass_p, dtype=bool)[..., None]
    keep_q = np.asarray(bypass_q, dtype=bool)[..., None]
    p0, p1, p2, p3 = (p[..., i] for i in range(4))
    q0, q1, q2, q3 = (q[..., i] for i in range(4))
    tc_line = tc[..., None] if tc.ndim else tc

    # Strong filter
    tc2 = 2 * tc_line
    strong_p = (
        np.clip((p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + 4) >> 3, p0 - tc2, p0 + tc2),
        np.clip((p2 + p1 + p0 + q0 + 2) >> 2, p1 - tc2, p1 + tc2),
        np.clip((2 * p3 + 3 * p2 + p1 + p0 + q0 + 4) >> 3, p2 - tc2, p2 + tc2),
    )
    strong_q = (
        np.clip((p1 + 2 * p0 + 2 * q0 + 2 * q1 + q2 + 4) >> 3, q0 - tc2, q0 + tc2),
        np.clip((p0 + q0 + q1 + q2 + 2) >> 2, q1 - tc2, q1 + tc2),
        np.clip((p0 + q0 + q1 + 3 * q2 + 2 * q3 + 4) >> 3, q2 - tc2, q2 + tc2),
    )

    # Weak filter, decided per line
    delta = (9 * (q0 - p0) - 3 * (q1 - p1) + 8) >> 4
    weak_line = np.abs(delta) < 10 * tc_line
    delta = np.clip(delta, -tc_line, tc_line)
    half = tc_line >> 1
    delta_p = np.clip((((p2 + p0 + 1) >> 1) - p1 + delta) >> 1, -half, half)
    delta_q = np.clip((((q2 + q0 + 1) >> 1) - q1 - delta) >> 1, -half, half)
    weak_p = (_clip_sample(p0 + delta), _clip_sample(p1 + delta_p))
    weak_q = (_clip_sample(q0 - delta), _clip_sample(q1 + delta_q))

    # Select per sample
    is_strong = (d_e == 2)[..., None]
    is_weak = (d_e == 1)[..., None] & weak_line
    out_p = p.copy()
    out_q = q.copy()
    for i in range(3):
        out_p[..., i] = np.where(is_strong & ~keep_p, strong_p[i], out_p[..., i])
        out_q[..., i] = np.where(is_strong & ~keep_q, strong_q[i], out_q[..., i])
    out_p[..., 0] = np.where(is_weak & ~keep_p, weak_p[0], out_p[..., 0])
    out_q[..., 0] = np.where(is_weak & ~keep_q, weak_q[0], out_q[..., 0])
    out_p[..., 1] = np.where(is_weak & d_ep[..., None] & ~keep_p, weak_p[1], out_p[..., 1])
    out_q[..., 1] = np.where(is_weak & d_eq[..., None] & ~keep_q, weak_q[1], out_q[..., 1])
    return out_p, out_q, d_e, weak_line


def luma_edge_segment(p, q, bs, qp, beta_offset_div2, tc_offset_div2, bypass_p=False, bypass_q=False):
    out_p, out_q, _, _ = _luma_filter(p, q, bs, qp, beta_offset_div2, tc_offset_div2, bypass_p, bypass_q)
    return out_p, out_q


# CHROMA DEBLOCKING

def chroma_qp(qpi):
    qpi = _int(qpi)
    table = CHROMA_QP_30_TO_43[np.clip(qpi - 30, 0, 13)]
    return np.where(qpi < 30, qpi, np.where(qpi > 43, qpi - 6, table))


def chroma_tc(qp_avg, c_qp_offset, tc_offset_div2):
    qpc = chroma_qp(_int(qp_avg) + _int(c_qp_offset))
    index = np.clip(qpc + 2 + 2 * _int(tc_offset_div2), 0, 53)
    return TC_TABLE[index] * THRESHOLD_SCALE


def chroma_edge_line(p1, p0, q0, q1, tc):
    p1, p0, q0, q1, tc = (_int(v) for v in (p1, p0, q0, q1, tc))
    delta = np.clip((((q0 - p0) << 2) + p1 - q1 + 4) >> 3, -tc, tc)
    return _clip_sample(p0 + delta), _clip_sample(q0 - delta)


# SAO

def sao_band_category(value, position):
    band = _int(value) >> BAND_SHIFT
    step = (band - _int(position)) & 31
    return np.where(step < 4, step + 1, 0)


def sao_edge_category(value, a, b):
    value = _int(value)
    return EDGE_REMAP[2 + np.sign(value - _int(a)) + np.sign(value - _int(b))]


def sao_sample(value, sao_type, position, offsets, a=0, b=0, available=True, bypass=False):
    value = _int(value)
    sao_type = _int(sao_type)
    offsets = _int(offsets)
    band = sao_band_category(value, position)
    edge = np.where(available, sao_edge_category(value, a, b), 0)
    category = np.where(sao_type == SAO_BAND, band, np.where(sao_type == SAO_EDGE, edge, 0))
    shape = np.broadcast_shapes(category.shape, offsets.shape[:-1])
    table = np.concatenate([np.zeros(shape + (1,), dtype=np.int64), np.broadcast_to(offsets, shape + (4,))], axis=-1)
    category = np.broadcast_to(category, shape)
    offset = np.take_along_axis(table, category[..., None], axis=-1)[..., 0]
    return np.where(bypass, value, _clip_sample(value + offset))


# PICTURE FIELDS

@dataclass
class PictureFields:
    log2_ctu: int
    bs_left: np.ndarray                # block fields, (H/4, W/4)
    bs_top: np.ndarray
    qp_left: np.ndarray
    qp_top: np.ndarray
    bypass: np.ndarray
    bypass_left: np.ndarray
    bypass_top: np.ndarray
    deblocking_disabled: np.ndarray    # CTU fields, (R, N)
    beta_offset_div2: np.ndarray
    tc_offset_div2: np.ndarray
    cb_qp_offset: np.ndarray
    cr_qp_offset: np.ndarray
    sao_avail: np.ndarray
    sao_type: np.ndarray               # (3, R, N), component Y, Cb, Cr
    sao_position: np.ndarray           # band position or edge class
    sao_offsets: np.ndarray            # (3, R, N, 4)

    def block_map(self, ctu_field):
        blocks = self.bs_left.shape
        shift = self.log2_ctu - 2
        rows = np.arange(blocks[0]) >> shift
        cols = np.arange(blocks[1]) >> shift
        return ctu_field[rows[:, None], cols[None, :]]


def check_fields(fields, width, height):
    blocks = (height // 4, width // 4)
    ctus = (-(-height >> fields.log2_ctu), -(-width >> fields.log2_ctu))
    for name in ('bs_left', 'bs_top', 'qp_left', 'qp_top', 'bypass', 'bypass_left', 'bypass_top'):
        assert getattr(fields, name).shape == blocks, name
    for name in ('deblocking_disabled', 'beta_offset_div2', 'tc_offset_div2',
                 'cb_qp_offset', 'cr_qp_offset', 'sao_avail'):
        assert getattr(fields, name).shape == ctus, name
    assert fields.sao_offsets.shape == (3,) + ctus + (4,)

    off_grid = np.ones(blocks[1], dtype=bool)
    off_grid[2::2] = False
    assert not fields.bs_left[:, off_grid].any()
    off_grid = np.ones(blocks[0], dtype=bool)
    off_grid[2::2] = False
    assert not fields.bs_top[off_grid, :].any()
    assert fields.bs_left.max() <= 2 and fields.bs_top.max() <= 2
    for name in ('qp_left', 'qp_top'):
        value = getattr(fields, name)
        assert value.min() >= -64 and value.max() <= 63, name
    assert np.array_equal(fields.bypass_left[:, 1:], fields.bypass[:, :-1])
    assert np.array_equal(fields.bypass_top[1:, :], fields.bypass[:-1, :])
    assert np.abs(fields.sao_offsets).max() <= 31


# PICTURE DEBLOCKING

def _deblock_pass(luma, cb, cr, bs, qp, bypass_q, bypass_p, disabled, beta_offset, tc_offset, chroma_offsets, stats):
    block_rows, block_cols = bs.shape
    strength = np.where(disabled, 0, bs)

    # Luma edges every 8 samples
    cols = np.arange(2, block_cols, 2)
    if cols.size:
        rows = (4 * np.arange(block_rows))[:, None, None, None] + np.arange(4)[None, None, :, None]
        x = (4 * cols)[None, :, None, None]
        i = np.arange(4)[None, None, None, :]
        p = luma[rows, x - 1 - i]
        q = luma[rows, x + i]
        out_p, out_q, d_e, weak_line = _luma_filter(
            p, q, strength[:, cols], qp[:, cols], beta_offset[:, cols], tc_offset[:, cols],
            bypass_p[:, cols], bypass_q[:, cols])
        luma[rows, x - 1 - i] = out_p
        luma[rows, x + i] = out_q
        if stats is not None:
            live = strength[:, cols] > 0
            stats['luma_segments'] += int(live.sum())
            stats['luma_strong'] += int((live & (d_e == 2)).sum())
            stats['luma_weak'] += int((live & (d_e == 1)).sum())
            stats['luma_weak_lines_skipped'] += int(((live & (d_e == 1))[..., None] & ~weak_line).sum())
            stats['luma_off'] += int((live & (d_e == 0)).sum())

    # Chroma edges every 8 chroma samples
    cols = np.arange(4, block_cols, 4)
    if cols.size:
        live = strength[:, cols] == 2
        if stats is not None:
            stats['chroma_segments'] += int(live.sum())
        line_block = np.arange(2 * block_rows) >> 1
        live = live[line_block]
        keep_p = bypass_p[:, cols][line_block].astype(bool)
        keep_q = bypass_q[:, cols][line_block].astype(bool)
        rows = np.arange(2 * block_rows)[:, None]
        x = (2 * cols)[None, :]
        for plane, offset in zip((cb, cr), chroma_offsets):
            tc = chroma_tc(qp[:, cols], offset[:, cols], tc_offset[:, cols])[line_block]
            p1 = plane[rows, x - 2]
            p0 = plane[rows, x - 1]
            q0 = plane[rows, x]
            q1 = plane[rows, x + 1]
            new_p0, new_q0 = chroma_edge_line(p1, p0, q0, q1, tc)
            plane[rows, x - 1] = np.where(live & ~keep_p, new_p0, p0)
            plane[rows, x] = np.where(live & ~keep_q, new_q0, q0)


def deblock_picture(luma, cb, cr, fields, stats=None):
    luma = _int(luma).copy()
    cb = _int(cb).copy()
    cr = _int(cr).copy()
    disabled = fields.block_map(fields.deblocking_disabled).astype(bool)
    beta_offset = fields.block_map(fields.beta_offset_div2)
    tc_offset = fields.block_map(fields.tc_offset_div2)
    chroma_offsets = (fields.block_map(fields.cb_qp_offset), fields.block_map(fields.cr_qp_offset))
    bypass = fields.bypass.astype(bool)

    # Vertical edges of the whole picture
    _deblock_pass(luma, cb, cr, fields.bs_left, fields.qp_left, bypass, fields.bypass_left.astype(bool),
                  disabled, beta_offset, tc_offset, chroma_offsets, stats)

    # Horizontal edges, on the transposed views
    _deblock_pass(luma.T, cb.T, cr.T, fields.bs_top.T, fields.qp_top.T, bypass.T, fields.bypass_top.T.astype(bool),
                  disabled.T, beta_offset.T, tc_offset.T, tuple(o.T for o in chroma_offsets), stats)
    return luma, cb, cr


# PICTURE SAO

def sao_plane(deblocked, component, fields, stats=None):
    deblocked = _int(deblocked)
    height, width = deblocked.shape
    size = (1 << fields.log2_ctu) >> (1 if component else 0)
    block = 4 >> (1 if component else 0)
    rows = np.arange(height) // size
    cols = np.arange(width) // size

    sao_type = fields.sao_type[component][rows[:, None], cols[None, :]]
    sao_type = np.where(sao_type == 3, SAO_OFF, sao_type)
    position = fields.sao_position[component][rows[:, None], cols[None, :]]
    offsets = fields.sao_offsets[component][rows[:, None], cols[None, :]]
    avail = fields.sao_avail[rows[:, None], cols[None, :]]
    bypass = np.repeat(np.repeat(fields.bypass.astype(bool), block, axis=0), block, axis=1)

    # Neighbour samples and their availability for every class
    padded = np.pad(deblocked, 1)
    inside = np.pad(np.ones(deblocked.shape, dtype=bool), 1)
    y = np.arange(height)[:, None]
    x = np.arange(width)[None, :]
    a = np.zeros_like(deblocked)
    b = np.zeros_like(deblocked)
    available = np.zeros(deblocked.shape, dtype=bool)
    edge_class = position & 3
    for cls, neighbours in EDGE_NEIGHBOURS.items():
        this_class = edge_class == cls
        usable = np.ones(deblocked.shape, dtype=bool)
        values = []
        for dx, dy in neighbours:
            values.append(padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width])
            usable &= inside[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
            row_step = (y + dy) // size - rows[:, None]
            col_step = (x + dx) // size - cols[None, :]
            bit = AVAIL_BIT[3 * (row_step + 1) + col_step + 1]
            usable &= (bit < 0) | (((avail >> np.maximum(bit, 0)) & 1) == 1)
        a = np.where(this_class, values[0], a)
        b = np.where(this_class, values[1], b)
        available = np.where(this_class, usable, available)

    out = sao_sample(deblocked, sao_type, position, offsets, a, b, available, bypass)
    if stats is not None:
        name = ('y', 'cb', 'cr')[component]
        band = (sao_type == SAO_BAND) & ~bypass
        edge = (sao_type == SAO_EDGE) & ~bypass
        stats[f'sao_{name}_band_hits'] += int((band & (sao_band_category(deblocked, position) > 0)).sum())
        stats[f'sao_{name}_edge_hits'] += int((edge & available & (sao_edge_category(deblocked, a, b) > 0)).sum())
        stats[f'sao_{name}_edge_blocked'] += int((edge & ~available).sum())
        stats[f'sao_{name}_changed'] += int((out != deblocked).sum())
    return out


def filter_picture(luma, cb, cr, fields, stats=None):
    deblocked = deblock_picture(luma, cb, cr, fields, stats)
    output = tuple(sao_plane(plane, component, fields, stats) for component, plane in enumerate(deblocked))
    return deblocked, output
