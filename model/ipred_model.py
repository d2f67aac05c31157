#!/usr/bin/env python3
# Intra prediction reference model

import argparse
import os
import sys


class ModelError(Exception):
    pass


# Mode table: class and angle in 1/32 sample
ANGLES = {
    3: ('V', 88), 4: ('V', 64), 5: ('V', 44), 6: ('V', 32), 7: ('V', 26), 8: ('V', 19),
    9: ('V', 13), 10: ('V', 8), 11: ('V', 4), 12: ('V', 0), 13: ('V', -4), 14: ('V', -8),
    15: ('V', -13), 16: ('V', -19), 17: ('V', -26), 18: ('V', -32), 19: ('H', -26),
    20: ('H', -19), 21: ('H', -13), 22: ('H', -8), 23: ('H', -4), 24: ('H', 0), 25: ('H', 4),
    26: ('H', 8), 27: ('H', 13), 28: ('H', 19), 29: ('H', 26), 30: ('H', 32), 31: ('H', 44),
    32: ('H', 64), 33: ('V', 82), 34: ('V', 76), 35: ('V', 54), 36: ('V', 38), 37: ('V', 29),
    38: ('V', 22), 39: ('V', 16), 40: ('V', 10), 41: ('V', 6), 42: ('V', 2), 43: ('V', -2),
    44: ('V', -6), 45: ('V', -10), 46: ('V', -16), 47: ('V', -22), 48: ('V', -29),
    49: ('H', -29), 50: ('H', -22), 51: ('H', -16), 52: ('H', -10), 53: ('H', -6),
    54: ('H', -2), 55: ('H', 2), 56: ('H', 6), 57: ('H', 10), 58: ('H', 16), 59: ('H', 22),
    60: ('H', 29), 61: ('H', 38), 62: ('H', 54), 63: ('H', 76), 64: ('H', 82), 65: ('H', 88),
}

MODE_DC = 0
MODE_PLANE = 1
MODE_BILINEAR = 2

# Sharp filter set, phases 0..31
FILTER_SHARP = [
    (0, 64, 0, 0), (-1, 64, 1, 0), (-2, 64, 2, 0), (-2, 62, 4, 0), (-3, 61, 6, 0),
    (-4, 61, 8, -1), (-4, 59, 10, -1), (-4, 57, 12, -1), (-4, 56, 14, -2), (-5, 54, 17, -2),
    (-5, 51, 20, -2), (-5, 49, 22, -2), (-5, 47, 25, -3), (-5, 44, 28, -3), (-4, 41, 30, -3),
    (-4, 39, 33, -4), (-4, 36, 36, -4), (-4, 33, 39, -4), (-3, 30, 41, -4), (-3, 28, 44, -5),
    (-3, 25, 47, -5), (-2, 22, 49, -5), (-2, 20, 51, -5), (-2, 17, 54, -5), (-2, 14, 56, -4),
    (-1, 12, 57, -4), (-1, 10, 59, -4), (-1, 8, 61, -4), (0, 6, 61, -3), (0, 4, 62, -2),
    (0, 2, 64, -2), (0, 1, 64, -1),
]

# Smooth filter set, phases 0..31
FILTER_SMOOTH = [(16 - (f >> 1), 32 - ((f + 1) >> 1), 16 + (f >> 1), (f + 1) >> 1)
                 for f in range(32)]

PLANE_MUL = (13, 17, 5, 11, 23)
PLANE_SHIFT = (7, 10, 11, 15, 19)
IPF_WEIGHT = (24, 12, 6, 3, 1)
SAWP_DX = (2, 2, 1, 1, 0, -1, -1, -2)
SAWP_DY = (0, 1, 1, 2, 2, 2, 1, 1)
TSCPM_OFFSETS = (0, 4, 8, 16, 32)
CHROMA_TO_LUMA = {1: MODE_DC, 2: 24, 3: 12, 4: MODE_BILINEAR}
CHROMA_TSCPM = 5
LINE_WORDS_PER_CTU = {32: 3, 64: 6, 128: 11}
LINE_MACRO_WORDS = 256
HEAD = (64, 32)
COMP_NAMES = ('Y', 'Cb', 'Cr')

KIND_LUMA = 0
FAULTS = ['corner', 'no-bypass', 'line-early']
KIND_LUMA_DT = 1
KIND_CHROMA = 2


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def clip(value, low, high):
    return low if value < low else high if value > high else value


def log2(value):
    return value.bit_length() - 1


# Configuration packet

class Config:
    def __init__(self):
        self.bit_depth = 10
        self.ctu_size = 64
        self.pic_width = 3840
        self.pic_height = 2160
        self.ipf_en = 0
        self.sawp_en = 0
        self.tscpm_en = 0
        self.dt_en = 0
        self.eipm_en = 0

    def describe(self):
        return ('bd %d ctu %d pic %dx%d ipf %d sawp %d tscpm %d dt %d eipm %d'
                % (self.bit_depth, self.ctu_size, self.pic_width, self.pic_height,
                   self.ipf_en, self.sawp_en, self.tscpm_en, self.dt_en, self.eipm_en))


def legal_picture_size(value):
    return clip(value & ~7, 8, 8192)


def legal_ctu_size(code):
    return (32, 64, 128, 64)[code]


def decode_config(word):
    cfg = Config()
    cfg.bit_depth = 10 if field(word, 59, 59) else 8
    cfg.ctu_size = legal_ctu_size(field(word, 58, 57))
    cfg.pic_width = legal_picture_size(field(word, 56, 43))
    cfg.pic_height = legal_picture_size(field(word, 42, 29))
    cfg.ipf_en = field(word, 28, 28)
    cfg.sawp_en = field(word, 27, 27)
    cfg.tscpm_en = field(word, 26, 26)
    cfg.dt_en = field(word, 25, 25)
    cfg.eipm_en = field(word, 24, 24)
    return cfg


# Legalization rules

def legal_luma_mode(mode, cfg):
    if mode > 65:
        return MODE_DC
    if mode >= 33 and not cfg.eipm_en:
        return MODE_DC
    return mode


def legal_cu_log2(code):
    return 2 + min(code, 4)


def legal_node_log2(code):
    return 2 + clip(code, 1, 3)


def legal_dt_split(split, width, height, cfg):
    if split == 7 or not cfg.dt_en:
        return 0
    if width not in (16, 32, 64) or height not in (16, 32, 64):
        return 0
    return split


def legal_partition(code):
    return code if code < 56 else 0


def is_angular(mode):
    return 3 <= mode <= 65


def sawp_enabled(cfg, flag, dt_split, width, height, mode0, mode1):
    return bool(cfg.sawp_en and flag and dt_split == 0 and width >= 8 and height >= 8
                and is_angular(mode0) and is_angular(mode1))


def ipf_enabled(cfg, flag, sawp_on):
    return bool(cfg.ipf_en and flag and not sawp_on)


def legal_has_chroma(flag, width, height):
    return bool(flag and width >= 8 and height >= 8)


def legal_chroma_mode(code, cfg):
    if code > 5:
        return 0
    if code == CHROMA_TSCPM and not cfg.tscpm_en:
        return 0
    return code


def chroma_luma_mode(chroma_mode, dm_mode):
    if chroma_mode == 0:
        return dm_mode
    return CHROMA_TO_LUMA[chroma_mode]


# CU and node packets

class Cu:
    pass


def decode_cu(word0, word1, cfg):
    cu = Cu()
    cu.x0 = field(word0, 59, 49) * 4
    cu.y0 = field(word0, 48, 38) * 4
    cu.width = 1 << legal_cu_log2(field(word0, 37, 35))
    cu.height = 1 << legal_cu_log2(field(word0, 34, 32))
    cu.dt_split = legal_dt_split(field(word0, 31, 29), cu.width, cu.height, cfg)
    cu.has_chroma = legal_has_chroma(field(word0, 28, 28), cu.width, cu.height)
    ipf_flag = field(word0, 27, 27)
    sawp_flag = field(word0, 26, 26)
    cu.partition = legal_partition(field(word0, 25, 20))
    cbf_luma = field(word0, 19, 16)
    cu.cbf_luma = [(cbf_luma >> i) & 1 for i in range(4)]
    cu.cbf_cb = field(word0, 15, 15)
    cu.cbf_cr = field(word0, 14, 14)
    cu.chroma_mode = legal_chroma_mode(field(word0, 13, 11), cfg)
    cu.modes = [legal_luma_mode(field(word1, 59 - 7 * i, 53 - 7 * i), cfg) for i in range(4)]
    cu.sawp = sawp_enabled(cfg, sawp_flag, cu.dt_split, cu.width, cu.height,
                           cu.modes[0], cu.modes[1])
    cu.ipf = ipf_enabled(cfg, ipf_flag, cu.sawp)
    return cu


class Node:
    pass


def decode_node(word, cfg):
    node = Node()
    node.x0 = field(word, 59, 49) * 4
    node.y0 = field(word, 48, 38) * 4
    node.width = 1 << legal_node_log2(field(word, 37, 35))
    node.height = 1 << legal_node_log2(field(word, 34, 32))
    node.chroma_mode = legal_chroma_mode(field(word, 31, 29), cfg)
    node.cbf_cb = field(word, 28, 28)
    node.cbf_cr = field(word, 27, 27)
    node.dm_mode = legal_luma_mode(field(word, 26, 20), cfg)
    return node


# Derived-tree blocks

def derived_tree_geometry(cu):
    blocks = []
    for i in range(4):
        if cu.dt_split <= 3:
            blocks.append((cu.x0, cu.y0 + i * cu.height // 4, cu.width, cu.height // 4))
        else:
            blocks.append((cu.x0 + i * cu.width // 4, cu.y0, cu.width // 4, cu.height))
    return blocks


def derived_tree_mode(cu, index):
    if cu.dt_split in (1, 4):
        return cu.modes[index]
    if cu.dt_split in (2, 5):
        return cu.modes[0] if index == 0 else cu.modes[1]
    return cu.modes[0] if index < 3 else cu.modes[1]


# Blocks

class Block:
    def __init__(self, comp, x0, y0, width, height, mode, kind):
        self.comp = comp
        self.x0 = x0
        self.y0 = y0
        self.width = width
        self.height = height
        self.mode = mode
        self.kind = kind
        self.dt_index = 0
        self.cbf = 0
        self.ipf = False
        self.sawp = False
        self.mode1 = 0
        self.partition = 0
        self.tscpm = False
        self.owner = None
        self.filter_set = 1

    def describe(self):
        text = ('comp %s kind %d dt %d x %d y %d w %d h %d mode %d set %d cbf %d'
                % (COMP_NAMES[self.comp], self.kind, self.dt_index, self.x0, self.y0,
                   self.width, self.height, self.mode, self.filter_set, self.cbf))
        if self.ipf:
            text += ' ipf'
        if self.sawp:
            text += ' sawp mode1 %d partition %d' % (self.mode1, self.partition)
        if self.tscpm:
            text += ' tscpm'
        return text


def luma_filter_set(width, height):
    return 0 if width * height <= 256 else 1


# Reference array

class Reference:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.corner = None
        self.corner_avail = False
        self.top = [None] * (2 * width)
        self.top_avail = [False] * (2 * width)
        self.left = [None] * (2 * height)
        self.left_avail = [False] * (2 * height)


def substitute(ref, bit_depth):
    h2 = 2 * ref.height
    values = ref.left[::-1] + [ref.corner] + ref.top
    avail = ref.left_avail[::-1] + [ref.corner_avail] + ref.top_avail
    if not any(avail):
        values = [1 << (bit_depth - 1)] * len(values)
    else:
        if not avail[0]:
            values[0] = values[avail.index(True)]
        for k in range(1, len(values)):
            if not avail[k]:
                values[k] = values[k - 1]
    out = Reference(ref.width, ref.height)
    out.left = values[h2 - 1::-1]
    out.corner = values[h2]
    out.top = values[h2 + 1:]
    out.left_avail = list(ref.left_avail)
    out.top_avail = list(ref.top_avail)
    out.corner_avail = ref.corner_avail
    return out


def compare_references(stores, truth, block):
    where = 'block %s' % block.describe()
    if stores.corner_avail != truth.corner_avail:
        raise ModelError('%s: corner availability stores %d picture %d'
                         % (where, stores.corner_avail, truth.corner_avail))
    if truth.corner_avail and stores.corner != truth.corner:
        raise ModelError('%s: corner stores %s picture %s' % (where, stores.corner, truth.corner))
    for name in ('top', 'left'):
        s_avail = getattr(stores, name + '_avail')
        t_avail = getattr(truth, name + '_avail')
        s_val = getattr(stores, name)
        t_val = getattr(truth, name)
        for k in range(len(t_val)):
            if s_avail[k] != t_avail[k]:
                raise ModelError('%s: %s[%d] availability stores %d picture %d'
                                 % (where, name, k, s_avail[k], t_avail[k]))
            if t_avail[k] and s_val[k] != t_val[k]:
                raise ModelError('%s: %s[%d] stores %s picture %s'
                                 % (where, name, k, s_val[k], t_val[k]))


# Angular prediction

def inverse_angle(angle):
    a = abs(angle)
    return (8192 + a // 2) // a


def extension(ref, cls, angle):
    if angle >= 0:
        return None
    side = ref.left if cls == 'V' else ref.top
    inv = inverse_angle(angle)
    return [side[clip(((k * inv + 128) >> 8) - 1, 0, len(side) - 1)] for k in range(1, 65)]


def main_reference(ref, cls, angle):
    # Build ref[-64 .. max] as a list with offset 64
    main = ref.top if cls == 'V' else ref.left
    across = ref.height if cls == 'V' else ref.width
    along = ref.width if cls == 'V' else ref.height
    last = along - 1 + ((across * max(angle, 0)) >> 5) + 3
    ext = extension(ref, cls, angle)
    values = [None] * (64 + last + 1)
    if ext is not None:
        for k in range(1, 65):
            values[64 - k] = ext[k - 1]
    values[64] = ref.corner
    for i in range(1, last + 1):
        values[64 + i] = main[min(i, len(main)) - 1]
    return values


def filter_row(filter_set, phase):
    return FILTER_SHARP[phase] if filter_set == 0 else FILTER_SMOOTH[phase]


def predict_angular(ref, mode, filter_set, bit_depth):
    cls, angle = ANGLES[mode]
    width, height = ref.width, ref.height
    values = main_reference(ref, cls, angle)
    top = (1 << bit_depth) - 1
    pred = [[0] * width for _ in range(height)]
    if cls == 'V':
        for y in range(height):
            p = (y + 1) * angle
            idx = p >> 5
            c0, c1, c2, c3 = filter_row(filter_set, p & 31)
            row = pred[y]
            for x in range(width):
                b = 64 + x + idx + 1
                acc = (c0 * values[b - 1] + c1 * values[b] + c2 * values[b + 1]
                       + c3 * values[b + 2] + 32) >> 6
                row[x] = clip(acc, 0, top)
    else:
        for x in range(width):
            p = (x + 1) * angle
            idx = p >> 5
            c0, c1, c2, c3 = filter_row(filter_set, p & 31)
            for y in range(height):
                b = 64 + y + idx + 1
                acc = (c0 * values[b - 1] + c1 * values[b] + c2 * values[b + 1]
                       + c3 * values[b + 2] + 32) >> 6
                pred[y][x] = clip(acc, 0, top)
    return pred


# DC, plane and bilinear

def dc_value(ref, top_avail, left_avail, bit_depth):
    width, height = ref.width, ref.height
    lw, lh = log2(width), log2(height)
    sum_top = sum(ref.top[:width])
    sum_left = sum(ref.left[:height])
    if top_avail and left_avail:
        return ((sum_top << lh) + (sum_left << lw) + width * height) >> (lw + lh + 1)
    if top_avail:
        return (sum_top + width // 2) >> lw
    if left_avail:
        return (sum_left + height // 2) >> lh
    return 1 << (bit_depth - 1)


def plane_parameters(ref):
    width, height = ref.width, ref.height
    lw, lh = log2(width), log2(height)
    grad_h = sum((i - width // 2 + 1) * (ref.top[i] if i >= 0 else ref.corner)
                 for i in range(-1, width))
    grad_v = sum((j - height // 2 + 1) * (ref.left[j] if j >= 0 else ref.corner)
                 for j in range(-1, height))
    shift_w = PLANE_SHIFT[lw - 2]
    shift_h = PLANE_SHIFT[lh - 2]
    b = ((grad_h << 5) * PLANE_MUL[lw - 2] + (1 << (shift_w - 1))) >> shift_w
    c = ((grad_v << 5) * PLANE_MUL[lh - 2] + (1 << (shift_h - 1))) >> shift_h
    a = (ref.left[height - 1] + ref.top[width - 1]) << 4
    return a, b, c


def predict_plane(ref, bit_depth):
    a, b, c = plane_parameters(ref)
    width, height = ref.width, ref.height
    top = (1 << bit_depth) - 1
    return [[clip((a + b * (x - width // 2 + 1) + c * (y - height // 2 + 1) + 16) >> 5, 0, top)
             for x in range(width)] for y in range(height)]


def predict_bilinear(ref):
    width, height = ref.width, ref.height
    lw, lh = log2(width), log2(height)
    top_right = ref.top[width]
    bottom_left = ref.left[height]
    pred = []
    for y in range(height):
        wy = ((y + 1) << 5) >> lh
        row = []
        for x in range(width):
            wx = ((x + 1) << 5) >> lw
            row.append(((32 - wx) * ref.left[y] + wx * top_right + (32 - wy) * ref.top[x]
                        + wy * bottom_left + 32) >> 6)
        pred.append(row)
    return pred


# Post-prediction filter

def ipf_weight(distance):
    return IPF_WEIGHT[distance] if distance < 5 else 0


def apply_ipf(pred, ref, mode):
    cls = ANGLES[mode][0] if is_angular(mode) else None
    out = []
    for y, row in enumerate(pred):
        new_row = []
        for x, value in enumerate(row):
            wl = 0 if cls == 'H' else ipf_weight(x)
            wt = 0 if cls == 'V' else ipf_weight(y)
            new_row.append((wl * ref.left[y] + wt * ref.top[x] + (64 - wl - wt) * value + 32) >> 6)
        out.append(new_row)
    return out


# Spatial angular weighted prediction

def sawp_weight(partition, width, height, x, y):
    ai, s = partition // 7, partition % 7
    dx, dy = SAWP_DX[ai], SAWP_DY[ai]
    d = (2 * x + 1 - width) * dx + (2 * y + 1 - height) * dy
    off = ((s - 3) * (width * abs(dx) + height * abs(dy))) >> 2
    return clip((d - off + 8) >> 1, 0, 8)


def blend_sawp(pred_a, pred_b, partition):
    height, width = len(pred_a), len(pred_a[0])
    out = []
    for y in range(height):
        row = []
        for x in range(width):
            weight = sawp_weight(partition, width, height, x, y)
            row.append((weight * pred_a[y][x] + (8 - weight) * pred_b[y][x] + 4) >> 3)
        out.append(row)
    return out


# Two-step cross-component prediction

def tscpm_points(ref, capture, top_avail, left_avail):
    wc, hc = ref.width, ref.height
    top = [(capture['top'][0], ref.top[0]), (capture['top'][wc], ref.top[wc // 2])]
    left = [(capture['left'][0], ref.left[0]), (capture['left'][hc], ref.left[hc // 2])]
    if top_avail and left_avail:
        return top + left
    if top_avail:
        return top + top
    if left_avail:
        return left + left
    return None


def tscpm_fit(points, bit_depth):
    if points is None:
        return 0, 1 << (bit_depth - 1)
    ordered = sorted(points, key=lambda point: point[0])
    x_min = (ordered[0][0] + ordered[1][0] + 1) >> 1
    y_min = (ordered[0][1] + ordered[1][1] + 1) >> 1
    x_max = (ordered[2][0] + ordered[3][0] + 1) >> 1
    y_max = (ordered[2][1] + ordered[3][1] + 1) >> 1
    if x_max == x_min:
        alpha = 0
    else:
        n = (y_max - y_min) * 32
        dl = x_max - x_min
        magnitude = (abs(n) + dl // 2) // dl
        alpha = clip(magnitude if n >= 0 else -magnitude, -128, 127)
    beta = y_min - ((alpha * x_min) >> 5)
    return alpha, beta


def predict_tscpm(luma_sums, alpha, beta, bit_depth):
    top = (1 << bit_depth) - 1
    return [[clip(((alpha * s + 64) >> 7) + beta, 0, top) for s in row] for row in luma_sums]


# Reconstruction

def reconstruct(pred, residual, bit_depth):
    top = (1 << bit_depth) - 1
    return [[clip(p + r, 0, top) for p, r in zip(prow, rrow)]
            for prow, rrow in zip(pred, residual)]


# Beats of a block

def block_beats(width, height):
    if width == 4:
        return [(0, y, 1) for y in range(0, height, 2)]
    return [(x, y, 0) for y in range(height) for x in range(0, width, 8)]


def beat_samples(block_rows, x, y, shape):
    if shape:
        return block_rows[y][0:4] + block_rows[y + 1][0:4]
    return block_rows[y][x:x + 8]


def beat_to_rows(width, height, beats):
    rows = [[0] * width for _ in range(height)]
    for (x, y, shape), beat in zip(block_beats(width, height), beats):
        if shape:
            rows[y][0:4] = beat[0:4]
            rows[y + 1][0:4] = beat[4:8]
        else:
            rows[y][x:x + 8] = beat
    return rows


def pack_pix(comp, x, y, shape, last, samples):
    data = 0
    for k, value in enumerate(samples):
        data |= (value & 0x3ff) << (10 * k)
    return (comp << 108) | (x << 95) | (y << 82) | (shape << 81) | (last << 80) | data


def pack_block_line(block, beats):
    return ((block.kind << 28) | (block.comp << 26) | (log2(block.width) << 23)
            | (log2(block.height) << 20) | (block.dt_index << 18) | (block.cbf << 17) | beats)


def unpack_residual(word):
    out = []
    for k in range(8):
        value = (word >> (12 * k)) & 0xfff
        out.append(value - 4096 if value & 0x800 else value)
    return out


def pack_residual(samples):
    word = 0
    for k, value in enumerate(samples):
        word |= (value & 0xfff) << (12 * k)
    return word


# Full picture store and ground-truth availability

class PictureStore:
    def __init__(self, cfg):
        self.widths = (cfg.pic_width, cfg.pic_width // 2, cfg.pic_width // 2)
        self.heights = (cfg.pic_height, cfg.pic_height // 2, cfg.pic_height // 2)
        self.samples = [[0] * (w * h) for w, h in zip(self.widths, self.heights)]
        self.decoded = [bytearray(w * h) for w, h in zip(self.widths, self.heights)]

    def sample(self, comp, x, y):
        width = self.widths[comp]
        if 0 <= x < width and 0 <= y < self.heights[comp] and self.decoded[comp][y * width + x]:
            return self.samples[comp][y * width + x]
        return None

    def reference(self, comp, x0, y0, width, height):
        ref = Reference(width, height)
        ref.corner = self.sample(comp, x0 - 1, y0 - 1)
        ref.corner_avail = ref.corner is not None
        for i in range(2 * width):
            ref.top[i] = self.sample(comp, x0 + i, y0 - 1)
            ref.top_avail[i] = ref.top[i] is not None
        for j in range(2 * height):
            ref.left[j] = self.sample(comp, x0 - 1, y0 + j)
            ref.left_avail[j] = ref.left[j] is not None
        return ref

    def write_block(self, comp, x0, y0, rows):
        width = self.widths[comp]
        plane = self.samples[comp]
        decoded = self.decoded[comp]
        for j, row in enumerate(rows):
            base = (y0 + j) * width + x0
            plane[base:base + len(row)] = row
            decoded[base:base + len(row)] = b'\x01' * len(row)



# Neighbor stores of the hardware

class LineSram:
    # Three macros of 256 words; a word is a list of 12 luma samples or 6 (Cb, Cr) pairs
    def __init__(self):
        self.macros = [[None] * LINE_MACRO_WORDS for _ in range(3)]

    def location(self, address):
        macro, row = address % 3, address // 3
        if row >= LINE_MACRO_WORDS:
            raise ModelError('line SRAM word %d beyond the macros' % address)
        return macro, row

    def write(self, address, word):
        macro, row = self.location(address)
        self.macros[macro][row] = word

    def read(self, address):
        macro, row = self.location(address)
        return self.macros[macro][row]


class NeighborStores:
    def __init__(self, cfg, luma_line, chroma_line, fault=None):
        self.cfg = cfg
        self.fault = fault
        self.luma_line = luma_line
        self.chroma_line = chroma_line
        self.ctu = cfg.ctu_size
        self.words_per_ctu = LINE_WORDS_PER_CTU[cfg.ctu_size]
        self.ctus_per_row = (cfg.pic_width + self.ctu - 1) // self.ctu
        self.ctu_rows = (cfg.pic_height + self.ctu - 1) // self.ctu
        self.ctu_col = None
        self.ctu_row = None
        sizes = [self.ctu, self.ctu // 2, self.ctu // 2]
        self.sizes = sizes
        self.column = [[None] * (1 + s + HEAD[min(c, 1)]) for c, s in enumerate(sizes)]
        self.row = [[None] * s for s in sizes]
        self.depth = [0] * (self.ctu // 4)
        self.corner_row = [[None] * (s // 4) for s in sizes]
        self.corner_col = [[None] * (s // 4) for s in sizes]
        self.row_top = [[False] * (s // 4) for s in sizes]

    # CTU sequencing

    def enter_ctu(self, col, row):
        if self.ctu_col is None:
            expected = (0, 0)
        elif self.ctu_col + 1 < self.ctus_per_row:
            expected = (self.ctu_col + 1, self.ctu_row)
        else:
            expected = (0, self.ctu_row + 1)
        if (col, row) != expected:
            raise ModelError('CTU (%d, %d) out of raster order, expected (%d, %d)'
                             % (col, row, expected[0], expected[1]))
        if self.ctu_col is not None:
            self.write_line()
        self.ctu_col, self.ctu_row = col, row
        self.depth = [0] * (self.ctu // 4)
        for c, s in enumerate(self.sizes):
            self.corner_col[c] = [None] * (s // 4)
            if col == 0:
                # Mark the stores of the previous CTU row unknown, so a stale read fails the check
                self.row[c] = [None] * s
                self.corner_row[c] = [None] * (s // 4)
                self.row_top[c] = [False] * (s // 4)
        self.read_line()

    def ctu_origin(self, comp):
        s = self.sizes[comp]
        return self.ctu_col * s, self.ctu_row * s

    def write_line(self):
        # Write the bottom row of the CTU that ends from the column store
        base = self.ctu_col * self.words_per_ctu
        luma, cb, cr = self.column
        s = self.sizes[0]
        for w in range(self.words_per_ctu):
            word = [luma[1 + 12 * w + k] if 12 * w + k < s else None for k in range(12)]
            self.luma_line.write(base + w, word)
        s = self.sizes[1]
        for w in range(self.words_per_ctu):
            word = [(cb[1 + 6 * w + k], cr[1 + 6 * w + k]) if 6 * w + k < s else (None, None)
                    for k in range(6)]
            self.chroma_line.write(base + w, word)

    def line_sample(self, comp, column):
        s = self.sizes[comp]
        ctu = column // s
        if column < 0 or ctu >= self.ctus_per_row:
            return None
        offset = column - ctu * s
        if comp == 0:
            word = self.luma_line.read(ctu * self.words_per_ctu + offset // 12)
            return None if word is None else word[offset % 12]
        word = self.chroma_line.read(ctu * self.words_per_ctu + offset // 6)
        return None if word is None else word[offset % 6][comp - 1]

    def read_line(self):
        # Load T, the sample left of the CTU and the head of the next CTU
        for comp, s in enumerate(self.sizes):
            store = self.column[comp]
            cx = self.ctu_col * s
            for k in range(len(store)):
                if self.ctu_row == 0:
                    store[k] = None
                else:
                    store[k] = self.line_sample(comp, cx + k - 1)

    # Availability from the decoded depth

    def decoded_in_ctu(self, comp, column, row):
        shift = 0 if comp == 0 else 1
        return (row << shift) // 4 < self.depth[(column << shift) // 4]

    def top_right_available(self, comp, x, y0):
        cx, cy = self.ctu_origin(comp)
        if x >= self.cfg.pic_width >> min(comp, 1):
            return False
        if x - cx >= self.sizes[comp]:
            return y0 == cy
        if y0 == cy:
            return True
        return self.decoded_in_ctu(comp, x - cx, y0 - 1 - cy)

    def bottom_left_available(self, comp, x0, y):
        cx, cy = self.ctu_origin(comp)
        if y >= self.cfg.pic_height >> min(comp, 1):
            return False
        if y - cy >= self.sizes[comp]:
            return False
        if x0 == cx:
            return True
        return self.decoded_in_ctu(comp, x0 - 1 - cx, y - cy)

    def corner_value(self, comp, x0, y0):
        cx, cy = self.ctu_origin(comp)
        group = (y0 - cy) // 4
        use_row = self.row_top[comp][group]
        if self.fault == 'corner':
            use_row = not use_row
        if use_row:
            return self.corner_row[comp][group]
        return self.corner_col[comp][(x0 - cx) // 4]

    def reference(self, comp, x0, y0, width, height):
        cx, cy = self.ctu_origin(comp)
        ref = Reference(width, height)
        column = self.column[comp]
        row = self.row[comp]
        if x0 > 0 and y0 > 0:
            ref.corner_avail = True
            ref.corner = self.corner_value(comp, x0, y0)
        if y0 > 0:
            for i in range(2 * width):
                x = x0 + i
                if i < width or self.top_right_available(comp, x, y0):
                    ref.top_avail[i] = True
                    ref.top[i] = column[1 + x - cx]
        if x0 > 0:
            for j in range(2 * height):
                y = y0 + j
                if j < height or self.bottom_left_available(comp, x0, y):
                    ref.left_avail[j] = True
                    ref.left[j] = row[y - cy]
        return ref

    # Store updates at issue and at reconstruction

    def issue(self, block, ref):
        comp = block.comp
        cx, cy = self.ctu_origin(comp)
        gx, gy = (block.x0 - cx) // 4, (block.y0 - cy) // 4
        if comp == 0:
            for g in range(gx, gx + max(block.width // 4, 1)):
                self.depth[g] = (block.y0 - cy + block.height) // 4
        self.corner_row[comp][gy] = ref.top[block.width - 1]
        self.corner_col[comp][gx] = ref.left[block.height - 1]
        for g in range(gy, gy + block.height // 4):
            self.row_top[comp][g] = g == gy

    def reconstructed(self, block, rows):
        comp = block.comp
        cx, cy = self.ctu_origin(comp)
        column = self.column[comp]
        row = self.row[comp]
        bottom = rows[-1]
        for i in range(block.width):
            column[1 + block.x0 - cx + i] = bottom[i]
        for j in range(block.height):
            row[block.y0 - cy + j] = rows[j][-1]

    def luma_capture(self, ox, oy):
        cx, cy = self.ctu_origin(0)
        column = self.column[0]
        row = self.row[0]
        top = {}
        left = {}
        for k in TSCPM_OFFSETS:
            top[k] = column[1 + ox + k - cx] if ox + k - cx < len(column) - 1 else None
            left[k] = row[oy + k - cy] if oy + k - cy < len(row) else None
        return {'top': top, 'left': left}


# CCP luma buffer

class CcpBuffer:
    def __init__(self):
        self.words = {}

    def write_word(self, half, macro, address, samples):
        if not 0 <= address < LINE_MACRO_WORDS:
            raise ModelError('CCP address %d out of range' % address)
        self.words[(half, macro, address)] = list(samples)

    def write_block(self, half, rel_x, rel_y, rows):
        width = len(rows[0])
        if width == 4:
            for y in range(0, len(rows), 2):
                address = ((rel_y + y) >> 1) * 8 + (rel_x >> 3)
                self.write_word(half, (rel_x >> 2) & 1, address, rows[y][0:4] + rows[y + 1][0:4])
            return
        for y in range(0, len(rows), 2):
            # Stage the even row and write both words with the odd row
            for x in range(0, width, 4):
                column = rel_x + x
                address = ((rel_y + y) >> 1) * 8 + (column >> 3)
                self.write_word(half, (column >> 2) & 1, address,
                                rows[y][x:x + 4] + rows[y + 1][x:x + 4])

    def luma_sum(self, half, rel_x, rel_y):
        total = 0
        for y in (rel_y, rel_y + 1):
            for x in (rel_x, rel_x + 1):
                word = self.words.get((half, (x >> 2) & 1, (y >> 1) * 8 + (x >> 3)))
                if word is None:
                    raise ModelError('CCP read of an unwritten word at luma (%d, %d)' % (x, y))
                total += word[4 * (y & 1) + (x & 3)]
        return total


# Chroma owners

class Owner:
    def __init__(self, x0, y0, index, is_node):
        self.x0 = x0
        self.y0 = y0
        self.half = index % 2
        self.is_node = is_node
        self.capture = None
        self.capture_truth = None


# Model

class ResidualFile:
    def __init__(self, words):
        self.words = words
        self.position = 0

    def next_beat(self, block):
        if self.position >= len(self.words):
            raise ModelError('residual stream ends inside block %s' % block.describe())
        word = self.words[self.position]
        self.position += 1
        return unpack_residual(word)

    def remaining(self):
        return len(self.words) - self.position


class Model:
    def __init__(self, residuals, trace=None, fault=None):
        self.residuals = residuals
        self.trace = trace
        self.fault = fault
        self.luma_line = LineSram()
        self.chroma_line = LineSram()
        self.pix = []
        self.blocks = []
        self.residual_words = []
        self.command_count = 0
        self.block_count = 0
        self.bypass_count = 0
        self.set_config(Config())

    def set_config(self, cfg):
        self.cfg = cfg
        self.picture = PictureStore(cfg)
        # Forget the line contents of the previous picture so a stale read fails the check
        self.luma_line.__init__()
        self.chroma_line.__init__()
        self.stores = NeighborStores(cfg, self.luma_line, self.chroma_line, self.fault)
        self.ccp = CcpBuffer()
        self.in_flight = []
        self.owner = None
        self.owner_count = 0
        if self.trace:
            self.trace.write('config %s\n' % cfg.describe())

    def run(self, words):
        pending = None
        for word in words:
            self.command_count += 1
            kind = word >> 60
            if pending is not None:
                if kind == 2:
                    self.do_cu(pending, word)
                    pending = None
                    continue
                pending = None
            if kind == 0:
                self.set_config(decode_config(word))
            elif kind == 1:
                pending = word
            elif kind == 3:
                self.do_node(decode_node(word, self.cfg))

    # CU commands

    def check_geometry(self, x0, y0, width, height, what):
        cfg = self.cfg
        if x0 + width > cfg.pic_width or y0 + height > cfg.pic_height:
            raise ModelError('%s at (%d, %d) %dx%d leaves the picture' % (what, x0, y0, width, height))
        s = cfg.ctu_size
        if x0 // s != (x0 + width - 1) // s or y0 // s != (y0 + height - 1) // s:
            raise ModelError('%s at (%d, %d) %dx%d crosses a CTU' % (what, x0, y0, width, height))

    def enter_block_ctu(self, x0, y0):
        s = self.cfg.ctu_size
        col, row = x0 // s, y0 // s
        if (col, row) != (self.stores.ctu_col, self.stores.ctu_row):
            if self.owner is not None and self.owner.is_node:
                raise ModelError('chroma-only node at (%d, %d) left its CTU' % (self.owner.x0, self.owner.y0))
            # Write the bottom row only after the CTU's last block is reconstructed
            self.retire_blocks(1 if self.fault == 'line-early' else 0)
            self.stores.enter_ctu(col, row)

    def open_owner(self, x0, y0, is_node):
        self.owner = Owner(x0, y0, self.owner_count, is_node)
        self.owner_count += 1
        return self.owner

    def capture_luma(self, owner):
        owner.capture = self.stores.luma_capture(owner.x0, owner.y0)
        top = {k: self.picture.sample(0, owner.x0 + k, owner.y0 - 1) for k in TSCPM_OFFSETS}
        left = {k: self.picture.sample(0, owner.x0 - 1, owner.y0 + k) for k in TSCPM_OFFSETS}
        owner.capture_truth = {'top': top, 'left': left}

    def do_cu(self, word0, word1):
        cu = decode_cu(word0, word1, self.cfg)
        self.check_geometry(cu.x0, cu.y0, cu.width, cu.height, 'CU')
        self.enter_block_ctu(cu.x0, cu.y0)
        if cu.has_chroma:
            if self.owner is not None and self.owner.is_node:
                raise ModelError('CU with chroma at (%d, %d) inside the open chroma-only node at (%d, %d)'
                                 % (cu.x0, cu.y0, self.owner.x0, self.owner.y0))
            owner = self.open_owner(cu.x0, cu.y0, False)
        elif self.owner is None:
            owner = self.open_owner(cu.x0, cu.y0, True)
        else:
            owner = self.owner
        for block in self.luma_blocks(cu):
            block.owner = owner
            self.process_block(block)

        if cu.has_chroma:
            self.chroma_blocks(owner, cu.x0, cu.y0, cu.width, cu.height, cu.chroma_mode,
                               cu.modes[0], cu.cbf_cb, cu.cbf_cr)
            self.owner = None

    def luma_blocks(self, cu):
        if cu.dt_split:
            for index, (x, y, w, h) in enumerate(derived_tree_geometry(cu)):
                block = Block(0, x, y, w, h, derived_tree_mode(cu, index), KIND_LUMA_DT)
                block.dt_index = index
                block.cbf = cu.cbf_luma[index]
                block.ipf = cu.ipf
                block.filter_set = luma_filter_set(w, h)
                yield block
            return
        block = Block(0, cu.x0, cu.y0, cu.width, cu.height, cu.modes[0], KIND_LUMA)
        block.cbf = cu.cbf_luma[0]
        block.ipf = cu.ipf
        block.sawp = cu.sawp
        block.mode1 = cu.modes[1]
        block.partition = cu.partition
        block.filter_set = luma_filter_set(cu.width, cu.height)
        yield block

    def do_node(self, node):
        owner = self.owner
        if owner is None or not owner.is_node:
            raise ModelError('chroma-only packet at (%d, %d) without an open node' % (node.x0, node.y0))
        if (node.x0, node.y0) != (owner.x0, owner.y0):
            raise ModelError('chroma-only packet at (%d, %d) for the node opened at (%d, %d)'
                             % (node.x0, node.y0, owner.x0, owner.y0))
        self.check_geometry(node.x0, node.y0, node.width, node.height, 'chroma-only node')
        s = self.cfg.ctu_size
        if (node.x0 // s, node.y0 // s) != (self.stores.ctu_col, self.stores.ctu_row):
            raise ModelError('chroma-only node at (%d, %d) outside the current CTU' % (node.x0, node.y0))
        self.chroma_blocks(owner, node.x0, node.y0, node.width, node.height, node.chroma_mode,
                           node.dm_mode, node.cbf_cb, node.cbf_cr)
        self.owner = None

    def chroma_blocks(self, owner, x0, y0, width, height, chroma_mode, dm_mode, cbf_cb, cbf_cr):
        for comp, cbf in ((1, cbf_cb), (2, cbf_cr)):
            if chroma_mode == CHROMA_TSCPM:
                mode = MODE_DC
            else:
                mode = chroma_luma_mode(chroma_mode, dm_mode)
            block = Block(comp, x0 // 2, y0 // 2, width // 2, height // 2, mode, KIND_CHROMA)
            block.cbf = cbf
            block.tscpm = chroma_mode == CHROMA_TSCPM
            block.owner = owner
            block.filter_set = 1
            self.process_block(block)

    # One block

    def retire_blocks(self, keep):
        # Move reconstructed edges into T and R, except those of the last keep blocks
        while len(self.in_flight) > keep:
            block, rows = self.in_flight.pop(0)
            self.stores.reconstructed(block, rows)

    def bypass(self, ref, block, previous, rows):
        # Write the previous block's bottom row and right column into the entries that map to them
        bottom = previous.y0 + previous.height - 1
        right = previous.x0 + previous.width - 1
        used = False
        if block.y0 - 1 == bottom:
            for i in range(2 * block.width):
                x = block.x0 + i
                if ref.top_avail[i] and previous.x0 <= x <= right:
                    ref.top[i] = rows[-1][x - previous.x0]
                    used = True
        if block.x0 - 1 == right:
            for j in range(2 * block.height):
                y = block.y0 + j
                if ref.left_avail[j] and previous.y0 <= y <= bottom:
                    ref.left[j] = rows[y - previous.y0][-1]
                    used = True
        self.bypass_count += used

    def process_block(self, block):
        cfg = self.cfg
        bd = cfg.bit_depth
        comp = block.comp

        # Load the reference while the block right before is still being reconstructed
        self.retire_blocks(1)
        if comp == 0 and block.owner.capture is None:
            self.capture_luma(block.owner)
        stores_ref = self.stores.reference(comp, block.x0, block.y0, block.width, block.height)
        if self.in_flight and self.in_flight[-1][0].comp == comp and self.fault != 'no-bypass':
            self.bypass(stores_ref, block, *self.in_flight[-1])
        truth_ref = self.picture.reference(comp, block.x0, block.y0, block.width, block.height)
        compare_references(stores_ref, truth_ref, block)
        ref = substitute(truth_ref, bd)
        self.stores.issue(block, ref)

        info = {}
        pred = self.predict(block, ref, info)

        beats = block_beats(block.width, block.height)
        if block.cbf:
            residual_beats = []
            for _ in beats:
                samples = self.residuals.next_beat(block)
                self.residual_words.append(pack_residual(samples))
                residual_beats.append(samples)
            residual = beat_to_rows(block.width, block.height, residual_beats)
        else:
            residual = [[0] * block.width for _ in range(block.height)]
        rec = reconstruct(pred, residual, bd)

        for n, (x, y, shape) in enumerate(beats):
            samples = beat_samples(rec, x, y, shape)
            last = 1 if n == len(beats) - 1 else 0
            self.pix.append(pack_pix(comp, block.x0 + x, block.y0 + y, shape, last, samples))
        self.blocks.append(pack_block_line(block, len(beats)))
        self.block_count += 1

        self.picture.write_block(comp, block.x0, block.y0, rec)
        self.in_flight.append((block, rec))
        if comp == 0:
            owner = block.owner
            self.ccp.write_block(owner.half, block.x0 - owner.x0, block.y0 - owner.y0, rec)

        if self.trace:
            self.write_trace(block, truth_ref, ref, info, pred, rec)

    def predict(self, block, ref, info):
        bd = self.cfg.bit_depth
        top_avail = block.y0 > 0
        left_avail = block.x0 > 0
        if self.trace:
            info['dc'] = dc_value(ref, top_avail, left_avail, bd)
            info['plane'] = plane_parameters(ref)
            info['bilinear'] = (ref.top[block.width], ref.left[block.height])
        if block.tscpm:
            return self.predict_chroma_tscpm(block, ref, info)
        mode = block.mode
        if block.sawp:
            pred_a = predict_angular(ref, mode, block.filter_set, bd)
            pred_b = predict_angular(ref, block.mode1, block.filter_set, bd)
            if self.trace:
                info['pred_a'] = pred_a
                info['pred_b'] = pred_b
            return blend_sawp(pred_a, pred_b, block.partition)
        if mode == MODE_DC:
            value = dc_value(ref, top_avail, left_avail, bd)
            pred = [[value] * block.width for _ in range(block.height)]
        elif mode == MODE_PLANE:
            pred = predict_plane(ref, bd)
        elif mode == MODE_BILINEAR:
            pred = predict_bilinear(ref)
        else:
            pred = predict_angular(ref, mode, block.filter_set, bd)
        if block.ipf:
            if self.trace:
                info['pred_unfiltered'] = pred
            pred = apply_ipf(pred, ref, mode)
        return pred

    def predict_chroma_tscpm(self, block, ref, info):
        owner = block.owner
        bd = self.cfg.bit_depth
        top_avail = block.y0 > 0
        left_avail = block.x0 > 0
        used = []
        if top_avail:
            used += [('top', 0), ('top', block.width)]
        if left_avail:
            used += [('left', 0), ('left', block.height)]
        for side, k in used:
            hw = owner.capture[side][k]
            truth = owner.capture_truth[side][k]
            if truth is None or hw != truth:
                raise ModelError('block %s: TSCPM capture %s[%d] stores %s picture %s'
                                 % (block.describe(), side, k, hw, truth))
        points = tscpm_points(ref, owner.capture, top_avail, left_avail)
        alpha, beta = tscpm_fit(points, bd)
        info['tscpm'] = (alpha, beta, points)
        ox, oy = owner.x0, owner.y0
        sums = []
        for y in range(block.height):
            row = []
            for x in range(block.width):
                lx, ly = 2 * (block.x0 + x), 2 * (block.y0 + y)
                total = sum(self.picture.sample(0, lx + dx, ly + dy) for dx in (0, 1) for dy in (0, 1))
                buffered = self.ccp.luma_sum(owner.half, lx - ox, ly - oy)
                if buffered != total:
                    raise ModelError('block %s: CCP luma sum at (%d, %d) buffer %d picture %d'
                                     % (block.describe(), x, y, buffered, total))
                row.append(total)
            sums.append(row)
        return predict_tscpm(sums, alpha, beta, bd)

    # Trace

    def write_trace(self, block, raw, ref, info, pred, rec):
        out = self.trace
        out.write('block %d %s\n' % (self.block_count - 1, block.describe()))

        def flags(values):
            return ''.join('1' if v else '0' for v in values)

        def numbers(values):
            return ' '.join(str(v) for v in values)

        out.write('  avail corner %d top %s left %s\n'
                  % (raw.corner_avail, flags(raw.top_avail), flags(raw.left_avail)))
        out.write('  corner %d\n' % ref.corner)
        out.write('  top %s\n' % numbers(ref.top))
        out.write('  left %s\n' % numbers(ref.left))
        modes = [block.mode] + ([block.mode1] if block.sawp else [])
        for n, mode in enumerate(modes):
            if is_angular(mode) and not block.tscpm:
                cls, angle = ANGLES[mode]
                ext = extension(ref, cls, angle)
                if ext is not None:
                    out.write('  ext%d mode %d %s %d inv %d: %s\n'
                              % (n, mode, cls, angle, inverse_angle(angle), numbers(ext)))
        out.write('  dc %d plane a %d b %d c %d bilinear top_right %d bottom_left %d\n'
                  % ((info['dc'],) + info['plane'] + info['bilinear']))
        if 'tscpm' in info:
            alpha, beta, points = info['tscpm']
            out.write('  tscpm alpha %d beta %d points %s\n' % (alpha, beta, points))
        for key in ('pred_a', 'pred_b', 'pred_unfiltered'):
            if key in info:
                out.write('  %s\n' % key)
                for row in info[key]:
                    out.write('    %s\n' % numbers(row))
        out.write('  pred\n')
        for row in pred:
            out.write('    %s\n' % numbers(row))
        out.write('  rec\n')
        for row in rec:
            out.write('    %s\n' % numbers(row))


# Files

GENERATED_HEADER = '// Generated by model/gen_cases.py (make cases), do not edit\n'


def read_hex(path):
    with open(path) as handle:
        lines = (raw.split('//')[0].strip() for raw in handle)
        return [int(line, 16) for line in lines if line]


def format_lines(values, digits):
    return GENERATED_HEADER + ''.join('%0*x\n' % (digits, v) for v in values)


def case_outputs(model):
    lengths = [model.command_count, len(model.residual_words), len(model.pix), len(model.blocks)]
    return {
        'pix': format_lines(model.pix, 28),
        'blk': format_lines(model.blocks, 8),
        'len': format_lines(lengths, 8),
    }


def run_case(prefix, trace_path=None, fault=None):
    commands = read_hex(prefix + '.cmd.hex')
    residuals = ResidualFile(read_hex(prefix + '.res.hex'))
    trace = open(trace_path, 'w') if trace_path else None
    try:
        model = Model(residuals, trace, fault)
        model.run(commands)
    finally:
        if trace:
            trace.close()
    if residuals.remaining():
        raise ModelError('%d residual beats left after the last command' % residuals.remaining())
    return model


def main():
    parser = argparse.ArgumentParser(description='Intra prediction reference model')
    parser.add_argument('prefix', help='case prefix, for example tests/cases/smoke')
    parser.add_argument('--out', help='write PREFIX.pix.hex, .blk.hex and .len.hex here')
    parser.add_argument('--expect', action='store_true',
                        help='compare with the case files at the prefix')
    parser.add_argument('--trace', help='per-block trace file')
    parser.add_argument('--fault', choices=FAULTS, help='plant a store fault')
    parser.add_argument('--flip-expected', type=int, metavar='LINE',
                        help='change bit 0 of one expected pix line (file line number)')
    args = parser.parse_args()

    name = os.path.basename(args.prefix)
    try:
        model = run_case(args.prefix, args.trace, args.fault)
    except ModelError as error:
        print('%s: FAIL: %s' % (name, error))
        return 1
    outputs = case_outputs(model)
    print('%s: %d commands, %d residual beats, %d pix beats, %d blocks, references agree'
          % (name, model.command_count, len(model.residual_words), len(model.pix), len(model.blocks)))

    if args.out:
        for key, text in outputs.items():
            with open('%s.%s.hex' % (args.out, key), 'w') as handle:
                handle.write(text)

    if args.expect:
        failures = 0
        for key, text in outputs.items():
            with open('%s.%s.hex' % (args.prefix, key)) as handle:
                expected = handle.read().splitlines()
            if key == 'pix' and args.flip_expected is not None:
                line = args.flip_expected - 1
                expected[line] = '%028x' % (int(expected[line], 16) ^ 1)
            got = text.splitlines()
            if got != expected:
                failures += 1
                for n, (a, b) in enumerate(zip(got, expected)):
                    if a != b:
                        print('%s: FAIL: %s line %d model %s file %s' % (name, key, n + 1, a, b))
                        break
                else:
                    print('%s: FAIL: %s has %d lines, file %d' % (name, key, len(got), len(expected)))
        if failures:
            return 1
        print('%s: case files match' % name)
    return 0


if __name__ == '__main__':
    sys.exit(main())
