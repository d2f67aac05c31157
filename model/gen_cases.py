#!/usr/bin/env python3
# Test case generator

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ipred_model as model  # noqa: E402


# Packets

def pack_config(bit_depth=10, ctu=64, width=64, height=64, ipf=1, sawp=1, tscpm=1, dt=1, eipm=1,
                ctu_code=None):
    if ctu_code is None:
        ctu_code = {32: 0, 64: 1, 128: 2}[ctu]
    return ((0 << 60) | ((1 if bit_depth == 10 else 0) << 59) | (ctu_code << 57)
            | ((width & 0x3fff) << 43) | ((height & 0x3fff) << 29) | (ipf << 28) | (sawp << 27)
            | (tscpm << 26) | (dt << 25) | (eipm << 24))


def pack_cu(cu):
    log2w = cu.get('log2w_code', model.log2(cu['w']) - 2)
    log2h = cu.get('log2h_code', model.log2(cu['h']) - 2)
    word0 = ((1 << 60) | ((cu['x'] // 4) << 49) | ((cu['y'] // 4) << 38) | (log2w << 35)
             | (log2h << 32) | (cu['dt'] << 29) | (cu['chroma'] << 28) | (cu['ipf'] << 27)
             | (cu['sawp'] << 26) | (cu['partition'] << 20) | (cu['cbf'] << 16)
             | (cu['cbf_cb'] << 15) | (cu['cbf_cr'] << 14) | (cu['chroma_mode'] << 11))
    modes = cu['modes']
    word1 = ((2 << 60) | (modes[0] << 53) | (modes[1] << 46) | (modes[2] << 39) | (modes[3] << 32))
    return [word0, word1]


def pack_node(node):
    log2w = node.get('log2w_code', model.log2(node['w']) - 2)
    log2h = node.get('log2h_code', model.log2(node['h']) - 2)
    return ((3 << 60) | ((node['x'] // 4) << 49) | ((node['y'] // 4) << 38) | (log2w << 35)
            | (log2h << 32) | (node['chroma_mode'] << 29) | (node['cbf_cb'] << 28)
            | (node['cbf_cr'] << 27) | (node['dm_mode'] << 20))


# Partition trees

def children(split, x, y, w, h):
    if split == 'QT':
        return [(x, y, w // 2, h // 2), (x + w // 2, y, w // 2, h // 2),
                (x, y + h // 2, w // 2, h // 2), (x + w // 2, y + h // 2, w // 2, h // 2)]
    if split == 'BTV':
        return [(x, y, w // 2, h), (x + w // 2, y, w // 2, h)]
    if split == 'BTH':
        return [(x, y, w, h // 2), (x, y + h // 2, w, h // 2)]
    if split == 'EQTH':
        return [(x, y, w, h // 4), (x, y + h // 4, w // 2, h // 2),
                (x + w // 2, y + h // 4, w // 2, h // 2), (x, y + 3 * h // 4, w, h // 4)]
    if split == 'EQTV':
        return [(x, y, w // 4, h), (x + w // 4, y, w // 2, h // 2),
                (x + w // 4, y + h // 2, w // 2, h // 2), (x + 3 * w // 4, y, w // 4, h)]
    raise ValueError(split)


# Chroma-only node rule: the split of a node with chroma that makes a luma child narrower or
# lower than 8 turns the node into a chroma-only node, for these splits only
NODE_SPLITS = {
    ('QT', 8, 8), ('BTV', 8, 8), ('BTH', 8, 8), ('BTV', 8, 16), ('BTH', 16, 8),
    ('EQTV', 16, 16), ('EQTH', 16, 16), ('EQTV', 16, 32), ('EQTH', 32, 16),
}


def aspect_ok(w, h):
    return max(w, h) <= 8 * min(w, h)


def split_shapes_ok(split, w, h):
    if split == 'QT':
        return w == h and w >= 8
    if split == 'BTV':
        return w >= 8 and aspect_ok(w // 2, h)
    if split == 'BTH':
        return h >= 8 and aspect_ok(w, h // 2)
    if split in ('EQTH', 'EQTV'):
        if w < 16 or h < 16 or w > 64 or h > 64:
            return False
        return all(aspect_ok(cw, ch) for _, _, cw, ch in children(split, 0, 0, w, h))
    return False


def makes_small(split, w, h):
    return any(cw < 8 or ch < 8 for _, _, cw, ch in children(split, 0, 0, w, h))


def legal_splits(w, h, in_node):
    out = []
    for split in ('QT', 'BTV', 'BTH', 'EQTH', 'EQTV'):
        if not split_shapes_ok(split, w, h):
            continue
        if in_node:
            if split.startswith('EQT'):
                continue
        elif makes_small(split, w, h) and (split, w, h) not in NODE_SPLITS:
            continue
        out.append(split)
    return out


class SplitProfile:
    def __init__(self, leaf, weights):
        self.leaf = leaf
        self.weights = weights

    def leaf_probability(self, w, h):
        area = w * h
        for limit, probability in self.leaf:
            if area >= limit:
                return probability
        return 1.0


# Realistic intra picture: large blocks are common and 4x4 areas occur
WORKLOAD_PROFILE = SplitProfile(
    [(4096, 0.12), (2048, 0.20), (1024, 0.30), (512, 0.40), (256, 0.45), (128, 0.55),
     (64, 0.65), (32, 0.80), (16, 1.0)],
    {'QT': 4, 'BTV': 3, 'BTH': 3, 'EQTH': 2, 'EQTV': 2})

# Fine splits, for mode and chroma-only coverage
FINE_PROFILE = SplitProfile(
    [(4096, 0.05), (1024, 0.15), (256, 0.30), (64, 0.45), (32, 0.6), (16, 1.0)],
    {'QT': 3, 'BTV': 3, 'BTH': 3, 'EQTH': 2, 'EQTV': 2})

# Down to chroma-only nodes everywhere
SMALL_PROFILE = SplitProfile(
    [(64, 0.0), (16, 1.0)],
    {'QT': 3, 'BTV': 1, 'BTH': 1, 'EQTH': 0, 'EQTV': 0})

# QT down to 4x4 everywhere
QUAD_PROFILE = SplitProfile(
    [(64, 0.0), (16, 1.0)],
    {'QT': 1, 'BTV': 0, 'BTH': 0, 'EQTH': 0, 'EQTV': 0})

# Medium splits for mixed streams
MIXED_PROFILE = SplitProfile(
    [(4096, 0.15), (1024, 0.30), (256, 0.45), (64, 0.60), (32, 0.75), (16, 1.0)],
    {'QT': 3, 'BTV': 3, 'BTH': 3, 'EQTH': 2, 'EQTV': 2})


def forced_split(x, y, w, h, pic_w, pic_h):
    cross_r = x + w > pic_w
    cross_b = y + h > pic_h
    if cross_r and cross_b:
        return 'QT' if w == h else ('BTV' if w > h else 'BTH')
    if cross_r:
        return 'BTV'
    if cross_b:
        return 'BTH'
    if w > 64 or h > 64:
        return 'QT' if w == h else ('BTV' if w > h else 'BTH')
    return None


def partition(rng, profile, x, y, w, h, pic_w, pic_h, in_node, out, stats=None, decisions=None):
    if x >= pic_w or y >= pic_h:
        return
    decisions = decisions or {}
    split = forced_split(x, y, w, h, pic_w, pic_h)
    if split is None:
        options = legal_splits(w, h, in_node)
        decision = decisions.get((x, y, w, h))
        if decision is not None and decision != 'CU' and decision not in options:
            raise SystemExit('%s is not a legal split of %dx%d at (%d, %d)' % (decision, w, h, x, y))
        if decision == 'CU' or (decision is None and (not options or rng.random() < profile.leaf_probability(w, h))):
            out.append(('cu', x, y, w, h, not in_node))
            return
        split = decision or rng.choices(options, [profile.weights[s] for s in options])[0]
    node = not in_node and makes_small(split, w, h)
    for cx, cy, cw, ch in children(split, x, y, w, h):
        partition(rng, profile, cx, cy, cw, ch, pic_w, pic_h, in_node or node, out, stats, decisions)
    if node:
        out.append(('node', x, y, w, h, split))
        if stats is not None:
            stats.setdefault('nodes', set()).add((split, w, h))


def picture_leaves(rng, profile, ctu, pic_w, pic_h, stats=None, decisions=None):
    leaves = []
    for cy in range(0, pic_h, ctu):
        for cx in range(0, pic_w, ctu):
            partition(rng, profile, cx, cy, ctu, ctu, pic_w, pic_h, False, leaves, stats, decisions)
    return leaves


# Tool choices

ANGULAR_MODES = list(range(3, 66))
NEGATIVE_MODES = [m for m in ANGULAR_MODES if model.ANGLES[m][1] < 0]


class Tools:
    def __init__(self, rng, eipm=True, ipf=0.5, sawp=0.0, dt=0.0, tscpm=0.0, cbf=0.7,
                 chroma_cbf=0.5, luma_modes=None, chroma_modes=None):
        self.rng = rng
        self.eipm = eipm
        self.ipf = ipf
        self.sawp = sawp
        self.dt = dt
        self.tscpm = tscpm
        self.cbf = cbf
        self.chroma_cbf = chroma_cbf
        self.luma_modes = luma_modes
        self.chroma_modes = chroma_modes
        self.partition_deck = []

    def luma_mode(self):
        if self.luma_modes is not None:
            return self.luma_modes()
        return self.rng.randrange(66 if self.eipm else 33)

    def angular_mode(self, negative=0.4):
        if self.rng.random() < negative:
            modes = [m for m in NEGATIVE_MODES if self.eipm or m < 33]
        else:
            modes = [m for m in ANGULAR_MODES if self.eipm or m < 33]
        return self.rng.choice(modes)

    def next_partition(self):
        if not self.partition_deck:
            self.partition_deck = list(range(56))
            self.rng.shuffle(self.partition_deck)
        return self.partition_deck.pop()

    def chroma_mode(self):
        if self.chroma_modes is not None:
            return self.chroma_modes()
        if self.tscpm and self.rng.random() < self.tscpm:
            return 5
        return self.rng.randrange(5)

    def cbf_bits(self, count, probability):
        return sum((1 << i) for i in range(count) if self.rng.random() < probability)

    def cu(self, x, y, w, h, has_chroma):
        rng = self.rng
        cu = {'x': x, 'y': y, 'w': w, 'h': h, 'dt': 0, 'chroma': int(has_chroma), 'ipf': 0,
              'sawp': 0, 'partition': 0, 'cbf': 0, 'cbf_cb': 0, 'cbf_cr': 0, 'chroma_mode': 0,
              'modes': [self.luma_mode(), 0, 0, 0]}
        dt_legal = w in (16, 32, 64) and h in (16, 32, 64)
        if dt_legal and rng.random() < self.dt:
            cu['dt'] = rng.randrange(1, 7)
            cu['modes'] = [self.luma_mode() for _ in range(4)]
            cu['cbf'] = self.cbf_bits(4, self.cbf)
        else:
            if w >= 8 and h >= 8 and rng.random() < self.sawp:
                cu['sawp'] = 1
                cu['modes'] = [self.angular_mode(), self.angular_mode(), 0, 0]
                cu['partition'] = self.next_partition()
            cu['cbf'] = self.cbf_bits(1, self.cbf)
        if not cu['sawp'] and rng.random() < self.ipf:
            cu['ipf'] = 1
        if has_chroma:
            cu['chroma_mode'] = self.chroma_mode()
            cu['cbf_cb'] = int(rng.random() < self.chroma_cbf)
            cu['cbf_cr'] = int(rng.random() < self.chroma_cbf)
        return cu

    def node(self, x, y, w, h, dm_mode):
        return {'x': x, 'y': y, 'w': w, 'h': h, 'chroma_mode': self.chroma_mode(),
                'cbf_cb': int(self.rng.random() < self.chroma_cbf),
                'cbf_cr': int(self.rng.random() < self.chroma_cbf), 'dm_mode': dm_mode}


def leaves_to_words(leaves, tools, edit=None):
    words = []
    node_first = None
    specs = []
    for leaf in leaves:
        if leaf[0] == 'cu':
            _, x, y, w, h, has_chroma = leaf
            cu = tools.cu(x, y, w, h, has_chroma)
            if not has_chroma and node_first is None:
                node_first = cu
            specs.append(('cu', cu))
        else:
            _, x, y, w, h, split = leaf
            node = tools.node(x, y, w, h, node_first['modes'][0])
            node['split'] = split
            specs.append(('node', node))
            node_first = None
    if edit is not None:
        edit(specs)
    for kind, spec in specs:
        if kind == 'cu':
            words += pack_cu(spec)
        elif kind == 'node':
            words.append(pack_node(spec))
        else:
            words += spec
    return words, specs


# Residuals on demand

class RandomResiduals:
    # Each block takes an offset, so that block edges give the predictors real structure
    def __init__(self, rng, large=0.02, medium=0.15, small=12, offset=240):
        self.rng = rng
        self.large = large
        self.medium = medium
        self.small = small
        self.offset = offset
        self.block = None
        self.block_offset = 0
        self.planned = []

    def plan(self, comp, x0, y0, width, height, beats):
        # Planned beats go to the first coded blocks of the case, before any drawn one
        self.planned += [((comp, x0, y0, width, height), beat) for beat in beats]

    def sample(self):
        draw = self.rng.random()
        if draw < self.large:
            return self.rng.randint(-2048, 2047)
        if draw < self.large + self.medium:
            return clip12(self.block_offset + self.rng.randint(-96, 96))
        return clip12(self.block_offset + self.rng.randint(-self.small, self.small))

    def next_beat(self, block):
        if self.planned:
            key, beat = self.planned.pop(0)
            if key != (block.comp, block.x0, block.y0, block.width, block.height):
                raise SystemExit('residuals planned for block %s went to %s' % (key, block.describe()))
            return beat
        if block is not self.block:
            self.block = block
            self.block_offset = self.rng.randint(-self.offset, self.offset)
        return [self.sample() for _ in range(8)]


def clip12(value):
    return model.clip(value, -2048, 2047)


# Cases

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random('%s-%d' % (name, seed))
        self.words = []
        self.residuals = RandomResiduals(self.rng)
        self.notes = {}

    def config(self, **kwargs):
        self.words.append(pack_config(**kwargs))

    def picture(self, profile, tools, ctu, width, height, stats=None, edit=None, forced=None,
                splits=None, **kwargs):
        self.config(ctu=ctu, width=width, height=height, **kwargs)
        forced = forced or {}
        decisions = dict(splits or {})
        decisions.update((key, 'CU') for key in forced)
        leaves = picture_leaves(self.rng, profile, ctu, width, height, stats, decisions)

        def place(specs):
            if edit is not None:
                edit(specs)
            force_cus(specs, forced)
        words, specs = leaves_to_words(leaves, tools, place)
        self.words += words
        return specs


def force_cus(specs, forced):
    # Give the CUs placed by the case their own fields, with one direction and no derived tree
    placed = set()
    for kind, spec in specs:
        key = (spec['x'], spec['y'], spec['w'], spec['h'])
        if kind == 'cu' and key in forced:
            spec.update({'dt': 0, 'sawp': 0, 'partition': 0, 'ipf': 0, 'cbf': spec['cbf'] & 1})
            spec.update(forced[key])
            placed.add(key)
    if placed != set(forced):
        raise SystemExit('forced CUs not placed: %s' % sorted(set(forced) - placed))


def case_smoke(case):
    rng = case.rng
    tools = Tools(rng, ipf=0.5, sawp=0.3, dt=0.0, tscpm=0.3)
    case.config(bit_depth=10, ctu=32, width=64, height=32)
    leaves = [('cu', 0, 0, 16, 16, True), ('cu', 16, 0, 16, 16, True),
              ('cu', 0, 16, 8, 8, True), ('cu', 8, 16, 8, 8, True),
              ('cu', 0, 24, 4, 8, False), ('cu', 4, 24, 4, 8, False), ('node', 0, 24, 8, 8, 'BTV'),
              ('cu', 8, 24, 8, 8, True), ('cu', 16, 16, 16, 16, True), ('cu', 32, 0, 32, 32, True)]
    words, _ = leaves_to_words(leaves, tools)
    case.words += words


def mode_deck(rng, values):
    deck = []

    def draw():
        if not deck:
            deck.extend(values)
            rng.shuffle(deck)
        return deck.pop()
    return draw


def interlock_node(ctu, x, y):
    # Reach the 16x16 at (x, y) by QT and split it by EQTH, with its lower 16x4 split into 4x4,
    # 4x4 and 8x4: the first 4x4 does not touch the 8x8 before it, which the second 4x4 reads
    # above its right half. Returns the splits, the 8x8 and the second 4x4.
    splits = {}
    size = ctu
    while size > 16:
        splits[(x - x % size, y - y % size, size, size)] = 'QT'
        size //= 2
    splits.update({(x, y, 16, 16): 'EQTH', (x, y + 4, 8, 8): 'CU', (x + 8, y + 4, 8, 8): 'CU',
                   (x, y + 12, 16, 4): 'BTV', (x, y + 12, 8, 4): 'BTV'})
    return splits, (x + 8, y + 4, 8, 8), (x + 4, y + 12, 4, 4)


def offset_columns():
    # Place 8x8 CUs at x = 4 mod 8 by vertical EQT of 16x16 nodes, at x = 4, 20, ... in the
    # upper quarter, x = 12, 44, ... (EQT of 32x32 first) in the next, x = 28 and 92 (EQT of
    # 64x64 first) in the lower half; a 16x16 CU below each node reads their bottom rows (mode
    # 12). The upper 8x8 is split by QT and the lower one uses plane, so that its corner comes
    # from CornerCol, written by a 4x4 CU two CUs before it.
    vertical = {'modes': [12, 0, 0, 0], 'chroma_mode': 0}
    splits = {(0, 0, 64, 64): 'QT', (64, 0, 64, 64): 'QT'}
    forced = {}
    nodes = []
    for x in range(0, 128, 32):
        splits[(x, 0, 32, 32)] = 'QT'
        nodes += [(x, 0), (x + 16, 0)]
        splits[(x, 32, 32, 32)] = 'EQTV'
        nodes.append((x + 8, 32))
    for x in (0, 64):
        splits[(x, 64, 64, 64)] = 'EQTV'
        splits[(x + 16, 64, 32, 32)] = 'EQTV'
        nodes.append((x + 24, 64))
    for x, y in nodes:
        splits.update({(x, y, 16, 16): 'EQTV', (x, y, 4, 16): 'CU', (x + 4, y, 8, 8): 'QT'})
        forced[(x + 4, y + 8, 8, 8)] = {'modes': [1, 0, 0, 0]}
        forced[(x, y + 16, 16, 16)] = vertical
    return splits, forced


def corner_columns():
    # Below a block split by QT, place a plane CU whose left neighbor is a taller block, so that
    # its corner comes from the CornerCol entry of its own x, which the QT's last CU must not
    # touch: at x = 16 mod 32 (32x32 regions), x = 8 mod 16 (16x16) and x = 32 mod 64 (64x64)
    plane = {'modes': [1, 0, 0, 0], 'chroma_mode': 0}
    splits = {(0, 0, 64, 64): 'QT', (64, 0, 64, 64): 'QT'}
    forced = {}
    for x in range(0, 128, 32):
        splits.update({(x, 0, 32, 32): 'BTV', (x, 0, 16, 32): 'CU', (x + 16, 0, 16, 32): 'BTH',
                       (x + 16, 0, 16, 16): 'QT', (x, 32, 32, 32): 'QT'})
        forced[(x + 16, 16, 16, 16)] = plane
        for q in (x, x + 16):
            splits.update({(q, 32, 16, 16): 'BTV', (q, 32, 8, 16): 'CU', (q + 8, 32, 8, 16): 'BTH',
                           (q + 8, 32, 8, 8): 'QT'})
            forced[(q + 8, 40, 8, 8)] = plane
    for x in (0, 64):
        splits.update({(x, 64, 64, 64): 'BTV', (x, 64, 32, 64): 'CU', (x + 32, 64, 32, 64): 'BTH',
                       (x + 32, 64, 32, 32): 'QT'})
        forced[(x + 32, 96, 32, 32)] = plane
    return splits, forced


def plane_ramp(case):
    # Reconstruct a 16x16 CU to the ramp 392 + 16x on every row (prediction 512, nothing being
    # available), and predict the 16x16 plane CU below it: gh = 6400 and b = 500, so its rows
    # run from 403 to 637, where a slope without the factor of 32 gives 509 to 516
    case.config(bit_depth=10, ctu=32, width=16, height=32, ipf=0, sawp=0, tscpm=0, dt=0, eipm=0)
    fields = {'w': 16, 'h': 16, 'dt': 0, 'chroma': 1, 'ipf': 0, 'sawp': 0, 'partition': 0,
              'cbf_cb': 0, 'cbf_cr': 0, 'chroma_mode': 0}
    case.words += pack_cu(dict(fields, x=0, y=0, cbf=1, modes=[24, 0, 0, 0]))
    case.words += pack_cu(dict(fields, x=0, y=16, cbf=0, modes=[1, 0, 0, 0]))
    ramp = [[16 * (x + k) - 120 for k in range(8)] for x, _, _ in model.block_beats(16, 16)]
    case.residuals.plan(0, 0, 0, 16, 16, ramp)


def case_modes(case):
    rng = case.rng
    covered = set()

    # A plane block with a steep slope, first in the stream, since its residuals are planned
    plane_ramp(case)

    sizes = set()
    for bit_depth in (8, 10):
        pairs = mode_deck(rng, [(m, f) for m in range(66) for f in (0, 1)])
        tools = Tools(rng, ipf=0.0, cbf=0.6, chroma_modes=mode_deck(rng, list(range(6))))
        # Add CTUs until the deck of mode and IPF pairs has been drawn once
        leaves = [('cu', 0, 0, 64, 64, True)]
        width = 64
        while sum(1 for leaf in leaves if leaf[0] == 'cu') < 132:
            partition(rng, FINE_PROFILE, width, 0, 64, 64, 4096, 64, False, leaves)
            width += 64
        case.config(bit_depth=bit_depth, ctu=64, width=width, height=64)

        def edit(specs):
            for kind, spec in specs:
                if kind == 'cu':
                    mode, flag = pairs()
                    spec['modes'][0] = mode
                    spec['ipf'] = flag
                    covered.add((bit_depth, mode, flag))
                    sizes.update((spec['w'], spec['h']))
                else:
                    spec['dm_mode'] = rng.randrange(66)
        words, _ = leaves_to_words(leaves, tools, edit)
        case.words += words
    missing = [(bd, m, f) for bd in (8, 10) for m in range(66) for f in (0, 1)
               if (bd, m, f) not in covered]
    if missing or sizes != {4, 8, 16, 32, 64}:
        raise SystemExit('modes: coverage incomplete, missing %s sizes %s' % (missing[:8], sorted(sizes)))

    # Small CUs in chroma-only nodes with DC, plane and bilinear, whose sums take the edge of the
    # CU before them through the bypass, and four nodes in which a CU reads the CU two places
    # before it while the CU between them does not depend on that one
    tools = Tools(rng, ipf=0.5, cbf=0.6, luma_modes=mode_deck(rng, [0, 1, 1, 1, 2]))
    splits = {}
    forced = {}
    for (x, y), mode in zip([(0, 0), (16, 16), (32, 32), (48, 48)], [3, 2, 8, 35]):
        node_splits, _, reader = interlock_node(64, x, y)
        splits.update(node_splits)
        forced[reader] = {'modes': [mode, 0, 0, 0]}
    case.picture(SMALL_PROFILE, tools, 64, 64, 64, splits=splits, forced=forced)

    # 4x4 plane CUs in QT nodes, half of them with the left edge of the CU before through the
    # bypass, whose gradient weighs every sample
    tools = Tools(rng, ipf=0.0, cbf=0.6, luma_modes=lambda: 1)
    case.picture(QUAD_PROFILE, tools, 64, 128, 64)

    # Large CUs with plane, DC and bilinear, whose gradient sums run over 32 and 64 samples
    tools = Tools(rng, ipf=0.3, cbf=0.6, luma_modes=mode_deck(rng, [1, 1, 1, 0, 2]))
    case.picture(WORKLOAD_PROFILE, tools, 64, 256, 64)

    # Fine splits at CTU 128, for the corner, depth and row stores of a CTU's right half
    tools = Tools(rng, ipf=0.3, cbf=0.6)
    case.picture(FINE_PROFILE, tools, 128, 256, 128)

    # 8x8 CUs at x = 4 mod 8 in every place a CTU 128 has for them, under vertical CUs, and
    # plane CUs that take their corner from CornerCol at most places of a CTU 128
    tools = Tools(rng, ipf=0.3, cbf=1.0, chroma_cbf=1.0)
    splits, forced = offset_columns()
    case.picture(FINE_PROFILE, tools, 128, 128, 128, splits=splits, forced=forced)
    splits, forced = corner_columns()
    case.picture(FINE_PROFILE, tools, 128, 128, 128, splits=splits, forced=forced)


def case_dt(case):
    rng = case.rng
    tools = Tools(rng, ipf=0.4, dt=1.0, tscpm=0.3, cbf=0.6)
    case.config(bit_depth=10, ctu=64, width=256, height=128)
    # 64x64: splits 1..4 on the first CTU row, 5 and 6 on the second
    leaves = [(x, 0, 64, split) for x, split in zip(range(0, 256, 64), range(1, 5))]
    leaves += [(0, 64, 64, 5), (64, 64, 64, 6)]
    # 32x32: splits 1..4 in CTU (2, 1), 5 and 6 in CTU (3, 1)
    leaves += [(128 + x, 64 + y, 32, n + 1) for n, (x, y) in enumerate([(0, 0), (32, 0), (0, 32), (32, 32)])]
    leaves += [(192, 64, 32, 5), (224, 64, 32, 6)]
    # 16x16: splits 1..6 and two more in the lower half of CTU (3, 1)
    quads = [(0, 0), (16, 0), (0, 16), (16, 16)]
    leaves += [(192 + x, 96 + y, 16, n + 1) for n, (x, y) in enumerate(quads)]
    leaves += [(224 + x, 96 + y, 16, split) for (x, y), split in zip(quads, (5, 6, 2, 4))]
    for x, y, size, split in leaves:
        cu = tools.cu(x, y, size, size, True)
        cu['dt'] = split
        cu['sawp'] = 0
        cu['partition'] = 0
        cu['modes'] = [tools.luma_mode() for _ in range(4)]
        cu['cbf'] = tools.cbf_bits(4, 0.6)
        # Code at least two of blocks 0 to 2 without a further draw, so that the bench can give every
        # split and size a transition with the last residual behind and one with it ahead
        for index in range(3):
            if bin(cu['cbf'] & 7).count('1') < 2:
                cu['cbf'] |= 1 << index
        case.words += pack_cu(cu)


def case_sawp(case):
    rng = case.rng
    tools = Tools(rng, ipf=0.3, sawp=0.9, tscpm=0.2)
    stats = {}
    specs = case.picture(FINE_PROFILE, tools, 64, 128, 128, stats)
    specs += case.picture(MIXED_PROFILE, tools, 32, 96, 64, stats, bit_depth=8)
    parts = {spec['partition'] for kind, spec in specs if kind == 'cu' and spec['sawp']}
    if len(parts) < 56:
        raise SystemExit('sawp: partitions covered %d of 56' % len(parts))


def tscpm_coverage(specs, ctus):
    # List what the TSCPM owners of the case still lack
    found = set()
    for (kind, spec), ctu in zip(specs, ctus):
        if spec['chroma_mode'] != 5 or (kind == 'cu' and not spec['chroma']):
            continue
        if kind == 'node':
            found.add(('node', spec['split'], spec['w'], spec['h']))
        elif spec['dt']:
            found.add(('derived tree',))
        x, y = spec['x'], spec['y']
        found.add(('picture left',) if x == 0 else ('CTU left',) if x % ctu == 0 else ('inside',))
        found.add(('picture top',) if y == 0 else ('CTU top',) if y % ctu == 0 else ('inside',))
        if x == 0 and y == 0:
            found.add(('picture corner',))
    wanted = {('node',) + kind for kind in NODE_SPLITS}
    wanted |= {('derived tree',), ('picture left',), ('CTU left',), ('picture top',), ('CTU top',),
               ('picture corner',), ('inside',)}
    return wanted - found


def case_tscpm(case):
    rng = case.rng
    stats = {}
    tools = Tools(rng, ipf=0.3, dt=0.4, tscpm=0.9, sawp=0.2)
    specs = case.picture(FINE_PROFILE, tools, 64, 200, 72, stats)
    ctus = [64] * len(specs)
    more = case.picture(FINE_PROFILE, tools, 32, 104, 72, stats, bit_depth=8)
    specs += more
    ctus += [32] * len(more)
    # Add small pictures until every kind of chroma-only node has occurred with TSCPM
    for _ in range(8):
        if not tscpm_coverage(specs, ctus):
            break
        more = case.picture(FINE_PROFILE, tools, 64, 64, 64, stats)
        specs += more
        ctus += [64] * len(more)
    missing = tscpm_coverage(specs, ctus)
    if missing:
        raise SystemExit('tscpm: TSCPM coverage missing %s' % sorted(missing))


def case_cu64(case):
    rng = case.rng
    tools = Tools(rng, cbf=1.0, chroma_cbf=1.0, ipf=0.0)
    modes = [12, 11, 13, 42, 43, 12]
    case.config(bit_depth=10, ctu=64, width=64 * len(modes), height=64)
    for n, mode in enumerate(modes):
        cu = tools.cu(64 * n, 0, 64, 64, True)
        cu['modes'] = [mode, 0, 0, 0]
        cu['chroma_mode'] = 0
        case.words += pack_cu(cu)


def case_workload(case):
    rng = case.rng
    tools = Tools(rng, ipf=0.4, sawp=0.15, dt=0.15, tscpm=0.25, cbf=0.75, chroma_cbf=0.5)
    case.picture(WORKLOAD_PROFILE, tools, 64, 512, 64)


def case_stalls(case):
    # Interlock nodes whose 8x4 CU before the CU between waits for residuals in the stalls
    tools = Tools(case.rng, ipf=0.4, sawp=0.2, dt=0.2, tscpm=0.3)
    splits = {}
    forced = {}
    for n, (x, y) in enumerate([(0, 0), (48, 16), (96, 32), (16, 48), (64, 64), (112, 80)]):
        node_splits, before, reader = interlock_node(32, x, y)
        splits.update(node_splits)
        forced[before] = CODED
        forced[reader] = {'modes': [(3, 2, 33, 6)[n % 4], 0, 0, 0]}
    case.picture(MIXED_PROFILE, tools, 32, 256, 128, splits=splits, forced=forced)


def case_reset_a(case):
    tools = Tools(case.rng, ipf=0.4, sawp=0.2, dt=0.2, tscpm=0.3)
    case.picture(MIXED_PROFILE, tools, 64, 64, 64)


def case_reset_b(case):
    tools = Tools(case.rng, ipf=0.4, sawp=0.2, dt=0.2, tscpm=0.3)
    case.picture(MIXED_PROFILE, tools, 32, 64, 32, bit_depth=8)


def case_bist_a(case):
    # Differ from the reset values in every configuration field. End with a second configuration
    # packet and one CU, after dropped packets that place that packet in the first of the four
    # entries of the command buffer, where it stays until the reset before bist_b.
    tools = Tools(case.rng, ipf=0.4, sawp=0.2, dt=0.3, tscpm=0.3)
    case.picture(MIXED_PROFILE, tools, 128, 64, 48, bit_depth=8)
    while len(case.words) % 4:
        case.words.append((15 << 60) | 0xbad)
    case.config(bit_depth=8, ctu=32, width=40, height=24)
    case.words += pack_cu(tools.cu(0, 0, 16, 16, True))


def case_bist_b(case):
    # Rely on the reset values (10-bit, CTU 64, 3840 x 2160, every tool off) with no
    # configuration packet, and set the flags of every tool so that a tool left enabled shows
    tools = Tools(case.rng, ipf=0.5, sawp=0.3, dt=0.3, tscpm=0.3)
    leaves = []
    for x in range(0, 192, 64):
        partition(case.rng, MIXED_PROFILE, x, 0, 64, 64, 3840, 2160, False, leaves)
    words, _ = leaves_to_words(leaves, tools)
    case.words += words


def illegal_edits_off(specs):
    # Enables off: modes beyond the table, extended modes, DT, SAWP, IPF and TSCPM flags
    cus = [spec for kind, spec in specs if kind == 'cu']
    big = [cu for cu in cus if cu['w'] in (16, 32, 64) and cu['h'] in (16, 32, 64)]
    big[0]['modes'][0] = 70
    big[1]['modes'][0] = 40
    big[2]['dt'] = 2
    big[2]['modes'] = [5, 20, 0, 0]
    big[3]['sawp'] = 1
    big[3]['modes'] = [7, 18, 0, 0]
    big[3]['partition'] = 9
    big[4]['ipf'] = 1
    big[5]['chroma_mode'] = 5
    big[6]['chroma_mode'] = 6
    big[7]['chroma_mode'] = 7
    nodes = [spec for kind, spec in specs if kind == 'node']
    nodes[0]['dm_mode'] = 100
    nodes[1]['dm_mode'] = 50
    nodes[1]['chroma_mode'] = 5


def illegal_edits_on(specs):
    # Enables on: field ranges, illegal DT sizes, SAWP and IPF conflicts, packet drops
    cus = [spec for kind, spec in specs if kind == 'cu']
    dt_sized = [cu for cu in cus if cu['w'] in (16, 32, 64) and cu['h'] in (16, 32, 64)
                and not cu['dt']]
    small = [cu for cu in cus if cu['w'] >= 8 and cu['h'] >= 8 and cu['w'] * cu['h'] < 256]
    narrow = [cu for cu in cus if cu['w'] == 4 or cu['h'] == 4]
    big64 = [cu for cu in cus if cu['w'] == 64 and cu['h'] == 64]
    dt_sized[0]['modes'][0] = 127
    dt_sized[1]['dt'] = 7
    dt_sized[2]['dt'] = 3
    dt_sized[2]['sawp'] = 1
    dt_sized[2]['modes'] = [10, 20, 30, 40]
    dt_sized[3]['sawp'] = 1
    dt_sized[3]['modes'] = [0, 20, 0, 0]
    dt_sized[4]['sawp'] = 1
    dt_sized[4]['modes'] = [20, 1, 0, 0]
    dt_sized[5]['sawp'] = 1
    dt_sized[5]['ipf'] = 1
    dt_sized[5]['modes'] = [44, 22, 0, 0]
    dt_sized[5]['partition'] = 60
    dt_sized[6]['chroma_mode'] = 7
    small[0]['dt'] = 1
    narrow[0]['sawp'] = 1
    narrow[0]['modes'] = [14, 50, 0, 0]
    narrow[1]['chroma'] = 1
    narrow[1]['chroma_mode'] = 3
    for cu in big64:
        cu['log2w_code'] = 5
        cu['log2h_code'] = 7
    nodes = [spec for kind, spec in specs if kind == 'node']
    for node in nodes:
        if node['w'] == 8:
            node['log2w_code'] = 0
        if node['h'] == 32:
            node['log2h_code'] = 6
    # Packet drops: a CU word 0 before another, a lone word 1, unknown types
    first = specs.index(('cu', cus[3]))
    specs.insert(first, ('raw', [pack_cu(cus[0])[0]]))
    specs.insert(first + 2, ('raw', [pack_cu(cus[1])[1], (4 << 60) | 0x123, (15 << 60) | 0xfff]))
    node_index = [n for n, (kind, _) in enumerate(specs) if kind == 'node'][0]
    specs.insert(node_index, ('raw', [pack_cu(cus[2])[0]]))


def drop_last_node(specs):
    # Leave the last chroma-only node open for the configuration packet that follows
    if specs[-1][0] != 'node':
        raise SystemExit('the picture does not end in a chroma-only node')
    specs.pop()


def case_config(case):
    rng = case.rng
    # CTU 32, edges, all tools
    tools = Tools(rng, ipf=0.4, sawp=0.2, dt=0.2, tscpm=0.3)
    case.picture(MIXED_PROFILE, tools, 32, 72, 40)

    # CTU 128, 8-bit, part of the tools
    tools = Tools(rng, ipf=0.4, sawp=0.0, dt=0.3, tscpm=0.3, eipm=False)
    case.picture(MIXED_PROFILE, tools, 128, 136, 24, bit_depth=8, sawp=0, eipm=0)

    # CTU code 3, sizes rounded down, every enable off with illegal flags
    tools = Tools(rng, ipf=0.0, eipm=False)
    case.words.append(pack_config(ctu_code=3, width=203, height=77, ipf=0, sawp=0, tscpm=0,
                                  dt=0, eipm=0))
    leaves = picture_leaves(rng, MIXED_PROFILE, 64, 200, 72)
    words, _ = leaves_to_words(leaves, tools, illegal_edits_off)
    case.words += words

    # CTU 64, 8-bit, every enable on with illegal fields and dropped packets
    tools = Tools(rng, ipf=0.3, tscpm=0.3)
    case.config(bit_depth=8, ctu=64, width=192, height=64)
    leaves = [('cu', 0, 0, 64, 64, True)]
    partition(rng, FINE_PROFILE, 64, 0, 64, 64, 192, 64, False, leaves)
    for n in range(16):
        x = 128 + 32 * ((n >> 2) & 1) + 16 * (n & 1)
        y = 32 * (n >> 3) + 16 * ((n >> 1) & 1)
        leaves.append(('cu', x, y, 16, 16, True))
    words, _ = leaves_to_words(leaves, tools, illegal_edits_on)
    case.words += words
    # Leave a CU word 0 in front of the next configuration packet
    case.words.append(pack_cu(tools.cu(0, 0, 8, 8, True))[0])

    # A picture at CTU 128 that ends in an open chroma-only node at the CTU's right edge, then a
    # picture whose CU reads those columns above-right before they are decoded again
    tools = Tools(rng, ipf=0.0)
    splits = {(64, 0, 64, 8): 'BTV', (96, 0, 32, 8): 'BTV', (112, 0, 16, 8): 'BTV',
              (120, 0, 8, 8): 'BTH', (120, 0, 8, 4): 'CU', (120, 4, 8, 4): 'CU'}
    case.picture(MIXED_PROFILE, tools, 128, 128, 8, splits=splits, edit=drop_last_node)
    splits = {(64, 0, 64, 16): 'BTV', (96, 0, 32, 16): 'EQTV'}
    forced = {(104, 8, 16, 8): {'modes': [2, 0, 0, 0], 'chroma_mode': 0}}
    case.picture(MIXED_PROFILE, tools, 128, 128, 16, splits=splits, forced=forced)

    # Large blocks whose above-right or below-left ends inside a group of 16 entries, at the
    # picture's right or bottom edge: every group for top and left, in luma and chroma
    tools = Tools(rng, ipf=0.0, cbf=1.0, chroma_cbf=1.0)
    level = {'modes': [30, 0, 0, 0], 'chroma_mode': 0}
    for rest in (8, 24, 40, 56):
        case.picture(MIXED_PROFILE, tools, 64, 64 + rest, 80, forced={(0, 64, 64, 16): STEEP})
        case.picture(MIXED_PROFILE, tools, 128, 192, 64 + rest, forced={(128, 0, 64, 64): level})
    for rest in (8, 24):
        case.picture(MIXED_PROFILE, tools, 32, 32 + rest, 48, forced={(0, 32, 32, 16): STEEP})
        case.picture(MIXED_PROFILE, tools, 64, 128, 32 + rest, splits={(64, 0, 64, 32): 'BTV'},
                     forced={(64, 0, 32, 32): level})

    # Smallest picture: sizes clamped up to 8
    tools = Tools(rng, ipf=0.5, tscpm=0.5)
    case.config(ctu=32, width=0, height=3)
    case.words += pack_cu(tools.cu(0, 0, 8, 8, True))

    # Widest picture: 8192 wide (clamped from the largest field value), two CTU rows
    tools = Tools(rng, ipf=0.3, sawp=0.1, dt=0.1, tscpm=0.2, cbf=0.1, chroma_cbf=0.05)
    profile = SplitProfile([(1024, 0.8), (256, 0.7), (64, 0.8), (16, 1.0)], MIXED_PROFILE.weights)
    case.config(ctu=32, width=0x3fff, height=40)
    leaves = picture_leaves(rng, profile, 32, 8192, 40)
    words, _ = leaves_to_words(leaves, tools)
    case.words += words


NARROW_PICTURES = [
    (32, 24, 104), (32, 48, 72), (64, 40, 136), (64, 96, 136), (128, 32, 264), (128, 144, 136),
]


# Pictures two whole CTUs wide whose second CTU row starts with blocks that read the line words
# of their CTU and of the head right of it (steep vertical mode, chroma DM), below CUs with
# residuals in every component; the CTU-128 picture also holds a 64x64 block at a CTU's left
# edge that reads the left CTU below its own rows (mode 30)
STEEP = {'modes': [3, 0, 0, 0], 'chroma_mode': 0}
CODED = {'cbf': 1, 'cbf_cb': 1, 'cbf_cr': 1}
LINE_HEAD_PICTURES = [
    (32, 64, 48, {(0, 32, 32, 16): STEEP, (0, 0, 32, 32): CODED, (32, 0, 32, 32): CODED}),
    (64, 128, 96, {(0, 64, 64, 32): STEEP, (0, 0, 64, 64): CODED, (64, 0, 64, 64): CODED}),
    (128, 192, 160, {(0, 128, 64, 32): STEEP, (64, 128, 64, 32): STEEP,
                     (0, 64, 64, 64): CODED, (64, 64, 64, 64): CODED, (128, 64, 64, 64): CODED,
                     (128, 0, 64, 64): {'modes': [30, 0, 0, 0]}}),
]


def case_narrow(case):
    tools = Tools(case.rng, ipf=0.4, sawp=0.2, dt=0.2, tscpm=0.3)
    for n, (ctu, width, height) in enumerate(NARROW_PICTURES):
        case.picture(MIXED_PROFILE, tools, ctu, width, height, bit_depth=10 if n % 2 == 0 else 8)
    for ctu, width, height, forced in LINE_HEAD_PICTURES:
        case.picture(MIXED_PROFILE, tools, ctu, width, height, forced=forced)


CASES = [
    ('smoke', case_smoke), ('modes', case_modes), ('dt', case_dt), ('sawp', case_sawp),
    ('tscpm', case_tscpm), ('cu64', case_cu64), ('workload', case_workload),
    ('stalls', case_stalls), ('reset_a', case_reset_a), ('reset_b', case_reset_b),
    ('bist_a', case_bist_a), ('bist_b', case_bist_b), ('config', case_config),
    ('narrow', case_narrow),
]


def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return False
    with open(path, 'w') as handle:
        handle.write(text)
    return True


def generate(name, builder, seed, outdir):
    case = Case(name, seed)
    builder(case)
    sim = model.Model(case.residuals)
    sim.run(case.words)
    outputs = model.case_outputs(sim)
    outputs['cmd'] = model.format_lines(case.words, 16)
    outputs['res'] = model.format_lines(sim.residual_words, 24)
    changed = 0
    for key in ('cmd', 'res', 'pix', 'len', 'blk'):
        changed += write_if_changed(os.path.join(outdir, '%s.%s.hex' % (name, key)), outputs[key])
    print('%-9s %6d commands %6d residual beats %6d pix beats %5d blocks%s'
          % (name, sim.command_count, len(sim.residual_words), len(sim.pix), len(sim.blocks),
             ', %d files rewritten' % changed if changed else ''))
    return len(sim.residual_words) + len(sim.pix) + sim.command_count


def main():
    parser = argparse.ArgumentParser(description='Generate the test cases')
    parser.add_argument('--out', default=os.path.join('tests', 'cases'))
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('cases', nargs='*', help='case names (default: all)')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    total = 0
    for name, builder in CASES:
        if args.cases and name not in args.cases:
            continue
        try:
            total += generate(name, builder, args.seed, args.out)
        except model.ModelError as error:
            print('%s: FAIL: %s' % (name, error))
            return 1
    print('total %d beats and words' % total)
    return 0


if __name__ == '__main__':
    sys.exit(main())
