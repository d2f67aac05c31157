#!/usr/bin/env python3
# Hand-computed prediction samples

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ipred_model as model  # noqa: E402


def reference(corner, top, left):
    ref = model.Reference(len(top) // 2, len(left) // 2)
    ref.corner = corner
    ref.top = list(top)
    ref.left = list(left)
    return ref


# Hand-worked references
REF_DC = reference(150, [100, 102, 104, 106, 110, 110, 110, 110], [200, 200, 200, 204, 0, 0, 0, 0])
REF_PLANE = reference(100, [110, 120, 130, 140, 0, 0, 0, 0], [90, 80, 70, 60, 0, 0, 0, 0])
REF_PLANE_RAMP = reference(392, [392 + 16 * i for i in range(16)] + [0] * 16, [392] * 32)
REF_BILINEAR = reference(0, [100, 100, 100, 100, 200, 0, 0, 0], [50, 50, 50, 50, 10, 0, 0, 0])
REF_ANGULAR = reference(100, [104, 108, 112, 116, 120, 124, 128, 132],
                        [96, 92, 88, 84, 80, 76, 72, 68])
REF_WIDE_DC = reference(0, [80] * 16, [40] * 8)


def cases():
    out = []

    # DC 4x4: sums 412 (top) and 804 (left)
    # both: (1648 + 3216 + 16) >> 5 = 4880 >> 5; top: 414 >> 2; left: 806 >> 2
    out.append(('dc both', model.dc_value(REF_DC, True, True, 10), 152))
    out.append(('dc top', model.dc_value(REF_DC, True, False, 10), 103))
    out.append(('dc left', model.dc_value(REF_DC, False, True, 10), 201))
    out.append(('dc none 10-bit', model.dc_value(REF_DC, False, False, 10), 512))
    out.append(('dc none 8-bit', model.dc_value(REF_DC, False, False, 8), 128))
    # DC 8x4: (2560 + 1280 + 32) >> 6 = 3872 >> 6
    out.append(('dc 8x4', model.dc_value(REF_WIDE_DC, True, True, 10), 60))

    # Plane 4x4: gh = 100, gv = -100, a = 200 << 4
    # b = (3200 * 13 + 64) >> 7 = 41664 >> 7, c = (-3200 * 13 + 64) >> 7 = -41536 >> 7
    a, b, c = model.plane_parameters(REF_PLANE)
    out.append(('plane a', a, 3200))
    out.append(('plane b', b, 325))
    out.append(('plane c', c, -325))
    plane = model.predict_plane(REF_PLANE, 10)
    # (3200 + 325*(x-1) - 325*(y-1) + 16) >> 5
    out.append(('plane (0,0)', plane[0][0], 100))         # 3216 >> 5
    out.append(('plane (3,0)', plane[0][3], 130))         # 4191 >> 5
    out.append(('plane (0,3)', plane[3][0], 70))          # 2241 >> 5
    out.append(('plane (2,1)', plane[1][2], 110))         # 3541 >> 5

    # Plane 16x16 below a ramp T[i] = 392 + 16i, with L and C at 392. The gradient weights sum
    # to 0, so 392 drops out: gh = 16 * (1240 - 7*120) = 6400, gv = 0, a = (392 + 632) << 4,
    # b = (204800 * 5 + 1024) >> 11 = 1025024 >> 11
    a, b, c = model.plane_parameters(REF_PLANE_RAMP)
    out.append(('plane ramp a', a, 16384))
    out.append(('plane ramp b', b, 500))
    out.append(('plane ramp c', c, 0))
    plane = model.predict_plane(REF_PLANE_RAMP, 10)
    # (16384 + 500*(x-7) + 16) >> 5 on every row
    out.append(('plane ramp (0,0)', plane[0][0], 403))    # 12900 >> 5
    out.append(('plane ramp (1,0)', plane[0][1], 418))    # 13400 >> 5
    out.append(('plane ramp (7,9)', plane[9][7], 512))    # 16400 >> 5
    out.append(('plane ramp (15,15)', plane[15][15], 637))  # 20400 >> 5

    # Bilinear 4x4: TR = 200, BL = 10, wx = 8(x+1), wy = 8(y+1)
    bilinear = model.predict_bilinear(REF_BILINEAR)
    out.append(('bilinear (0,0)', bilinear[0][0], 83))    # 5312 >> 6
    out.append(('bilinear (3,3)', bilinear[3][3], 105))   # 6752 >> 6
    out.append(('bilinear (1,2)', bilinear[2][1], 79))    # 5072 >> 6

    # Mode 14 (V, -8), sharp set: ref[-1] = L[3] = 84, row y = 0 phase 24, y = 1 phase 16
    pred = model.predict_angular(REF_ANGULAR, 14, 0, 10)
    out.append(('mode 14 (0,0)', pred[0][0], 104))        # 84 100 104 108, 6656 >> 6
    out.append(('mode 14 (3,0)', pred[0][3], 115))        # 108 112 116 120, 7400 >> 6
    out.append(('mode 14 (0,1)', pred[1][0], 103))        # 6608 >> 6
    out.append(('mode 14 (0,2)', pred[2][0], 102))        # 6536 >> 6
    # Mode 18 (V, -32): invA 256, ref[-k] = L[k-1], pred = ref[x - y]
    pred = model.predict_angular(REF_ANGULAR, 18, 0, 10)
    out.append(('mode 18 (0,3)', pred[3][0], 88))
    out.append(('mode 18 (0,1)', pred[1][0], 96))
    out.append(('mode 18 (2,0)', pred[0][2], 108))
    # Mode 16 (V, -19): invA 431, ref[-1..-3] = L[1], L[2], L[4]; (0,3): idx -3, phase 20
    out.append(('mode 16 inverse angle', model.inverse_angle(-19), 431))
    ext = model.extension(REF_ANGULAR, 'V', -19)
    out.append(('mode 16 ref[-3]', ext[2], 80))
    pred = model.predict_angular(REF_ANGULAR, 16, 0, 10)
    out.append(('mode 16 (0,3)', pred[3][0], 90))         # 80 88 92 100, 5816 >> 6

    # IPF on the DC block (dc 152): weights w(x), w(y)
    flat = [[152] * 4 for _ in range(4)]
    filtered = model.apply_ipf(flat, REF_DC, 0)
    out.append(('ipf dc (0,0)', filtered[0][0], 151))     # 4800 + 2400 + 2432 + 32 = 9664
    out.append(('ipf dc (1,0)', filtered[0][1], 142))     # 2400 + 2448 + 4256 + 32 = 9136
    out.append(('ipf dc (3,2)', filtered[2][3], 150))     # 600 + 636 + 8360 + 32 = 9628
    filtered = model.apply_ipf(flat, REF_DC, 12)
    out.append(('ipf vertical (0,3)', filtered[3][0], 172))   # 24*204 + 40*152 + 32 = 11008

    # SAWP weights, 8x8
    out.append(('sawp p10 (0,0)', model.sawp_weight(10, 8, 8, 0, 0), 0))   # d -21
    out.append(('sawp p10 (7,7)', model.sawp_weight(10, 8, 8, 7, 7), 8))   # d 21
    out.append(('sawp p10 (4,3)', model.sawp_weight(10, 8, 8, 4, 3), 4))   # d 1
    out.append(('sawp p10 (5,2)', model.sawp_weight(10, 8, 8, 5, 2), 5))   # d 3
    out.append(('sawp p6 (7,0)', model.sawp_weight(6, 8, 8, 7, 0), 5))     # off 12
    out.append(('sawp p2 (3,0)', model.sawp_weight(2, 8, 8, 3, 0), 5))     # off -4
    blend = model.blend_sawp([[200] * 8 for _ in range(8)], [[100] * 8 for _ in range(8)], 6)
    out.append(('sawp blend p6 (7,0)', blend[0][7], 163))  # (1000 + 300 + 4) >> 3

    # TSCPM, both sides: points sorted (300,180) (400,200) (500,240) (600,260)
    chroma = reference(0, [200, 0, 260, 0, 0, 0, 0, 0], [180, 0, 240, 0, 0, 0, 0, 0])
    capture = {'top': {0: 400, 4: 600}, 'left': {0: 300, 4: 500}}
    alpha, beta = model.tscpm_fit(model.tscpm_points(chroma, capture, True, True), 10)
    out.append(('tscpm alpha', alpha, 10))                # (1920 + 100) // 200
    out.append(('tscpm beta', beta, 81))                  # 190 - (3500 >> 5)
    out.append(('tscpm pred', model.predict_tscpm([[1800]], alpha, beta, 10)[0][0], 222))
    # Top only, falling: (400,300) twice, (600,200) twice
    chroma = reference(0, [300, 0, 200, 0, 0, 0, 0, 0], [0] * 8)
    alpha, beta = model.tscpm_fit(model.tscpm_points(chroma, capture, True, False), 10)
    out.append(('tscpm top alpha', alpha, -16))           # -(3200 + 100) // 200
    out.append(('tscpm top beta', beta, 500))             # 300 - (-6400 >> 5)
    out.append(('tscpm top pred', model.predict_tscpm([[2000]], alpha, beta, 10)[0][0], 250))
    out.append(('tscpm none', model.tscpm_fit(None, 8), (0, 128)))

    # Substitution: only T[1] available, so L, C and T[0] take its value, T[2..] follow it
    ref = model.Reference(2, 2)
    ref.top = [None, 77, None, None]
    ref.top_avail = [False, True, False, False]
    sub = model.substitute(ref, 10)
    out.append(('substitute left', sub.left, [77, 77, 77, 77]))
    out.append(('substitute top', sub.top, [77, 77, 77, 77]))
    return out


def main():
    parser = argparse.ArgumentParser(description='Hand-computed prediction samples')
    parser.add_argument('--perturb', metavar='NAME',
                        help='add one to the expected value of the named sample')
    args = parser.parse_args()
    passed = failed = 0
    for name, got, expected in cases():
        if args.perturb == name:
            expected = expected + 1
        if got == expected:
            passed += 1
        else:
            failed += 1
            print('FAIL %s: model %s, hand %s' % (name, got, expected))
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
