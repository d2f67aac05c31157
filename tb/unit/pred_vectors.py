#!/usr/bin/env python3
# Vectors for the prediction datapath unit benches
#
# Draws random blocks and reference arrays, predicts them with the reference model's own
# functions and writes one 32-bit word a line for the benches' $readmemh.

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))
import ipred_model as model  # noqa: E402

ANGULAR = sorted(model.ANGLES)
SIZES = [(w, h) for w in (4, 8, 16, 32, 64) for h in (4, 8, 16, 32, 64)]


def random_samples(rng, count, bit_depth, style):
    top = (1 << bit_depth) - 1
    if style == 'flat':
        value = rng.choice([0, top, rng.randint(0, top)])
        return [value] * count
    if style == 'extreme':
        return [rng.choice([0, top]) for _ in range(count)]
    if style == 'smooth':
        value = rng.randint(0, top)
        out = []
        for _ in range(count):
            value = model.clip(value + rng.randint(-24, 24), 0, top)
            out.append(value)
        return out
    return [rng.randint(0, top) for _ in range(count)]


def make_reference(rng, width, height, bit_depth):
    style = rng.choice(['random', 'random', 'smooth', 'smooth', 'extreme', 'flat'])
    ref = model.Reference(width, height)
    ref.corner = random_samples(rng, 1, bit_depth, style)[0]
    ref.top = random_samples(rng, 2 * width, bit_depth, style)
    ref.left = random_samples(rng, 2 * height, bit_depth, style)
    return ref


def padded(values, length, rng, bit_depth):
    # Entries beyond the block's own range hold junk, which the datapath must never read
    return values + [rng.randint(0, (1 << bit_depth) - 1) for _ in range(length - len(values))]


def extension_words(ref, mode, rng, bit_depth):
    if model.is_angular(mode):
        cls, angle = model.ANGLES[mode]
        ext = model.extension(ref, cls, angle)
        if ext is not None:
            return ext
    return [rng.randint(0, (1 << bit_depth) - 1) for _ in range(64)]


def block_record(rng, spec):
    width, height = spec['size']
    bit_depth = spec['bit_depth']
    mode, mode1 = spec['mode'], spec.get('mode1', 0)
    filter_set = spec['filter_set']
    ref = make_reference(rng, width, height, bit_depth)
    top_avail = rng.random() < 0.8
    left_avail = rng.random() < 0.8
    dc = model.dc_value(ref, top_avail, left_avail, bit_depth)
    plane = model.plane_parameters(ref)
    if spec.get('sawp'):
        pred_a = model.predict_angular(ref, mode, filter_set, bit_depth)
        pred_b = model.predict_angular(ref, mode1, filter_set, bit_depth)
        pred = model.blend_sawp(pred_a, pred_b, spec['partition'])
    else:
        if mode == model.MODE_DC:
            pred = [[dc] * width for _ in range(height)]
        elif mode == model.MODE_PLANE:
            pred = model.predict_plane(ref, bit_depth)
        elif mode == model.MODE_BILINEAR:
            pred = model.predict_bilinear(ref)
        else:
            pred = model.predict_angular(ref, mode, filter_set, bit_depth)
        if spec.get('ipf'):
            pred = model.apply_ipf(pred, ref, mode)
    beats = model.block_beats(width, height)
    header = (mode | (mode1 << 8) | (model.log2(width) << 16) | (model.log2(height) << 20)
              | (filter_set << 24) | ((bit_depth == 10) << 25) | (bool(spec.get('ipf')) << 26)
              | (bool(spec.get('sawp')) << 27))
    words = [header, spec.get('partition', 0) | (len(beats) << 8)]
    words.append(ref.corner)
    words += padded(ref.top, 128, rng, bit_depth)
    words += padded(ref.left, 128, rng, bit_depth)
    words += extension_words(ref, mode, rng, bit_depth)
    words += extension_words(ref, mode1, rng, bit_depth) if spec.get('sawp') else [0] * 64
    words += [dc, plane[0] & 0xffff, plane[1] & 0x1ffff, plane[2] & 0x1ffff]
    for x, y, shape in beats:
        words += model.beat_samples(pred, x, y, shape)
    return words


def intra_specs(rng, group):
    specs = []
    if group in ('angular', 'all'):
        # Every angular mode with both filter sets, at the extremes and at random sizes
        for mode in ANGULAR:
            for filter_set in (0, 1):
                sizes = [(4, 4), (64, 64) if filter_set else (8, 8), (4, 64), (64, 4)]
                sizes += rng.sample(SIZES, 3)
                for size in sizes:
                    specs.append({'mode': mode, 'filter_set': filter_set, 'size': size,
                                  'bit_depth': rng.choice([10, 10, 8])})
    if group in ('intra', 'all'):
        # DC, plane and bilinear at every size and both depths
        for mode in (model.MODE_DC, model.MODE_PLANE, model.MODE_BILINEAR):
            for size in SIZES:
                for bit_depth in (8, 10):
                    specs.append({'mode': mode, 'filter_set': rng.randint(0, 1), 'size': size,
                                  'bit_depth': bit_depth})
    if group in ('ipf', 'all'):
        # The post-prediction filter on every mode
        for mode in range(66):
            for size in rng.sample(SIZES, 3):
                specs.append({'mode': mode, 'filter_set': model.luma_filter_set(*size),
                              'size': size, 'bit_depth': rng.choice([10, 8]), 'ipf': True})
    if group in ('sawp', 'all'):
        # Every SAWP partition with random angular pairs, negative angles included
        large = [s for s in SIZES if s[0] >= 8 and s[1] >= 8]
        for partition in range(56):
            for _ in range(3):
                size = rng.choice(large)
                specs.append({'mode': rng.choice(ANGULAR), 'mode1': rng.choice(ANGULAR),
                              'filter_set': model.luma_filter_set(*size), 'size': size,
                              'bit_depth': rng.choice([10, 8]), 'sawp': True,
                              'partition': partition})
    return specs


def owner_layouts(width, height):
    layouts = [[(0, 0, width, height)]]
    if width >= 16 and height >= 16:
        layouts.append([(0, i * height // 4, width, height // 4) for i in range(4)])
        layouts.append([(i * width // 4, 0, width // 4, height) for i in range(4)])
    if width == height and width <= 32:
        half = width // 2
        layouts.append([(0, 0, half, half), (half, 0, half, half), (0, half, half, half),
                        (half, half, half, half)])
    if width == 16 and height in (16, 32):
        layouts.append([(0, 0, 4, height), (4, 0, 8, height // 2), (4, height // 2, 8, height // 2),
                        (12, 0, 4, height)])
    if height == 16 and width in (16, 32):
        layouts.append([(0, 0, width, 4), (0, 4, width // 2, 8), (width // 2, 4, width // 2, 8),
                        (0, 12, width, 4)])
    return layouts


def tscpm_records(rng, owners):
    words = []
    samples = 0
    ccp = model.CcpBuffer()
    for index in range(owners):
        width = rng.choice([8, 16, 16, 32, 64])
        height = rng.choice([8, 16, 16, 32, 64])
        bit_depth = rng.choice([10, 10, 8])
        half = index % 2
        layout = rng.choice(owner_layouts(width, height))
        style = rng.choice(['random', 'smooth', 'smooth', 'extreme'])
        luma = [random_samples(rng, width, bit_depth, style) for _ in range(height)]
        words.append(model.log2(width) | (model.log2(height) << 4) | ((bit_depth == 10) << 8)
                     | (half << 9) | (len(layout) << 12))
        for x0, y0, w, h in layout:
            rows = [row[x0:x0 + w] for row in luma[y0:y0 + h]]
            ccp.write_block(half, x0, y0, rows)
            words.append(x0 | (y0 << 8) | (model.log2(w) << 16) | (model.log2(h) << 20))
            for x, y, shape in model.block_beats(w, h):
                words += model.beat_samples(rows, x, y, shape)
        wc, hc = width // 2, height // 2
        for chroma in range(2):
            top_avail = rng.random() < 0.8
            left_avail = rng.random() < 0.8
            early = chroma == 0 and rng.random() < 0.5
            capture = {'top': {}, 'left': {}}
            level = rng.randint(0, (1 << bit_depth) - 1)
            flat = rng.random() < 0.1
            for side in ('top', 'left'):
                for k in (0, 4, 8, 16, 32):
                    capture[side][k] = level if flat else rng.randint(0, (1 << bit_depth) - 1)
            ref = make_reference(rng, wc, hc, bit_depth)
            points = model.tscpm_points(ref, capture, top_avail, left_avail)
            alpha, beta = model.tscpm_fit(points, bit_depth)
            sums = [[ccp.luma_sum(half, 2 * x, 2 * y) for x in range(wc)] for y in range(hc)]
            pred = model.predict_tscpm(sums, alpha, beta, bit_depth)
            words.append(top_avail | (left_avail << 1) | (early << 2))
            words += [capture['top'][k] for k in (0, 4, 8, 16, 32)]
            words += [capture['left'][k] for k in (0, 4, 8, 16, 32)]
            words += padded(ref.top, 17, rng, bit_depth)[:17]
            words += padded(ref.left, 17, rng, bit_depth)[:17]
            for x, y, shape in model.block_beats(wc, hc):
                words += model.beat_samples(pred, x, y, shape)
            samples += wc * hc
    words.append(1 << 31)
    return words, samples


def trace_records(path, rng):
    # Turn the model's per-block trace of a case into bench records, TSCPM blocks left out
    words = []
    blocks = 0
    samples = 0
    bit_depth = 10
    lines = open(path).read().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if line.startswith('config '):
            bit_depth = int(line.split()[2])
            continue
        if not line.startswith('block '):
            continue
        fields = line.split()
        info = dict(zip(fields[2::2], fields[3::2]))
        body = {}
        rows = []
        while index < len(lines) and lines[index].startswith('  '):
            text = lines[index].strip()
            index += 1
            if text.startswith('ext'):
                head, values = text.split(':')
                body[head.split()[0]] = [int(v) for v in values.split()]
            elif text.startswith('dc '):
                parts = text.split()
                body['dc'] = [int(parts[1]), int(parts[4]), int(parts[6]), int(parts[8])]
            elif text in ('pred', 'rec', 'pred_a', 'pred_b', 'pred_unfiltered'):
                body['section'] = text
            elif lines[index - 1].startswith('    '):
                if body.get('section') == 'pred':
                    rows.append([int(v) for v in text.split()])
            else:
                key, values = text.split(' ', 1)
                if key in ('corner', 'top', 'left'):
                    body[key] = [int(v) for v in values.split()]
        if 'tscpm' in fields:
            continue
        width, height = int(info['w']), int(info['h'])
        mode = int(info['mode'])
        sawp = 'sawp' in fields
        mode1 = int(fields[fields.index('mode1') + 1]) if sawp else 0
        partition = int(fields[fields.index('partition') + 1]) if sawp else 0
        beats = model.block_beats(width, height)
        header = (mode | (mode1 << 8) | (model.log2(width) << 16) | (model.log2(height) << 20)
                  | (int(info['set']) << 24) | ((bit_depth == 10) << 25) | (('ipf' in fields) << 26)
                  | (sawp << 27))
        words += [header, partition | (len(beats) << 8), body['corner'][0]]
        words += padded(body['top'], 128, rng, bit_depth)
        words += padded(body['left'], 128, rng, bit_depth)
        words += body.get('ext0', [0] * 64)
        words += body.get('ext1', [0] * 64)
        dc, plane_a, plane_b, plane_c = body['dc']
        words += [dc, plane_a & 0xffff, plane_b & 0x1ffff, plane_c & 0x1ffff]
        for x, y, shape in beats:
            words += model.beat_samples(rows, x, y, shape)
        blocks += 1
        samples += width * height
    words.append(1 << 31)
    return words, blocks, samples


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--group', default='all',
                        choices=['angular', 'intra', 'ipf', 'sawp', 'all', 'tscpm'])
    parser.add_argument('--owners', type=int, default=300)
    parser.add_argument('--trace', help='take the blocks from a per-block trace of the model')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    if args.trace:
        words, blocks, samples = trace_records(args.trace, rng)
        with open(args.out, 'w') as handle:
            handle.write(''.join('%08x\n' % (w & 0xffffffff) for w in words))
        print('pred_vectors: %d blocks, %d samples from %s, %d words in %s'
              % (blocks, samples, args.trace, len(words), args.out))
        return
    if args.group == 'tscpm':
        words, samples = tscpm_records(rng, args.owners)
        with open(args.out, 'w') as handle:
            handle.write(''.join('%08x\n' % (w & 0xffffffff) for w in words))
        print('pred_vectors: %d owners, %d chroma samples, %d words in %s'
              % (args.owners, samples, len(words), args.out))
        return
    specs = intra_specs(rng, args.group)
    rng.shuffle(specs)
    words = []
    samples = 0
    for spec in specs:
        record = block_record(rng, spec)
        words += record
        samples += spec['size'][0] * spec['size'][1]
    words.append(1 << 31)
    with open(args.out, 'w') as handle:
        handle.write(''.join('%08x\n' % (w & 0xffffffff) for w in words))
    print('pred_vectors: %d blocks, %d samples, %d words in %s'
          % (len(specs), samples, len(words), args.out))


if __name__ == '__main__':
    main()
