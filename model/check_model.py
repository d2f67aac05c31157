#!/usr/bin/env python3
# Reference model checks

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ipred_model as model  # noqa: E402
import test_arith  # noqa: E402

CASE_NAMES = ['smoke', 'modes', 'dt', 'sawp', 'tscpm', 'cu64', 'workload', 'stalls',
              'reset_a', 'reset_b', 'bist_a', 'bist_b', 'config', 'narrow']


def check_arithmetic(perturb):
    failures = 0
    for name, got, expected in test_arith.cases():
        if name == perturb:
            expected = expected + 1
        if got != expected:
            print('FAIL arithmetic %s: model %s, hand %s' % (name, got, expected))
            failures += 1
    return failures


def check_case(cases_dir, name, flip=None, fault=None, trace_dir=None):
    prefix = os.path.join(cases_dir, name)
    trace = os.path.join(trace_dir, name + '.trace') if trace_dir else None
    try:
        sim = model.run_case(prefix, trace, fault)
    except model.ModelError as error:
        print('FAIL %s: %s' % (name, error))
        return 1
    outputs = model.case_outputs(sim)
    for key, text in outputs.items():
        with open('%s.%s.hex' % (prefix, key)) as handle:
            expected = handle.read().splitlines()
        if key == 'pix' and flip is not None:
            expected[flip] = '%028x' % (int(expected[flip], 16) ^ 1)
        got = text.splitlines()
        if got != expected:
            for n, (a, b) in enumerate(zip(got, expected)):
                if a != b:
                    print('FAIL %s: %s line %d model %s file %s' % (name, key, n + 1, a, b))
                    break
            else:
                print('FAIL %s: %s has %d lines, file %d' % (name, key, len(got), len(expected)))
            return 1
    print('%-9s %6d pix beats %5d blocks %5d bypassed, references agree, files match'
          % (name, len(sim.pix), len(sim.blocks), sim.bypass_count))
    return 0


def expect_failure(arguments, message):
    # Run this script on a bad input; pass only if it fails with the given message
    result = subprocess.run([sys.executable, os.path.abspath(__file__)] + arguments,
                            capture_output=True, text=True)
    if result.returncode == 1 and message in result.stdout:
        print('bad input %s fails as expected: %s' % (' '.join(arguments), message))
        return 0
    print('FAIL bad input %s: exit %d, output %s %s'
          % (' '.join(arguments), result.returncode, result.stdout[-400:], result.stderr[-400:]))
    return 1


def main():
    parser = argparse.ArgumentParser(description='Reference model checks')
    parser.add_argument('--cases', default=os.path.join('tests', 'cases'))
    parser.add_argument('--only', nargs='*', help='case names (default: all)')
    parser.add_argument('--perturb', help='add one to the expected value of a hand sample')
    parser.add_argument('--flip-expected', metavar='CASE:LINE',
                        help='change bit 0 of one expected pix line (file line number)')
    parser.add_argument('--fault', choices=model.FAULTS, help='plant a store fault in every case')
    parser.add_argument('--trace-dir', help='write a per-block trace of every case here')
    parser.add_argument('--no-self-test', action='store_true',
                        help='skip the runs on bad inputs')
    args = parser.parse_args()

    passed = failed = 0

    print('hand-computed samples')
    if check_arithmetic(args.perturb):
        failed += 1
    else:
        passed += 1

    flip_case, flip_line = None, None
    if args.flip_expected:
        flip_case, line = args.flip_expected.split(':')
        flip_line = int(line) - 1
    if args.trace_dir:
        os.makedirs(args.trace_dir, exist_ok=True)
    print('cases: reference cross-check and expected files')
    for name in args.only or CASE_NAMES:
        flip = flip_line if name == flip_case else None
        if check_case(args.cases, name, flip, args.fault, args.trace_dir):
            failed += 1
        else:
            passed += 1

    bad_inputs = args.perturb or args.flip_expected or args.fault or args.no_self_test
    if not bad_inputs:
        print('bad inputs')
        checks = [
            (['--perturb', 'dc both', '--only', 'smoke'], 'FAIL arithmetic dc both'),
            (['--flip-expected', 'smoke:6', '--only', 'smoke'], 'FAIL smoke: pix line 6'),
            (['--fault', 'corner', '--only', 'smoke'], 'corner stores'),
            (['--fault', 'no-bypass', '--only', 'smoke'], 'left[0] stores None'),
            (['--fault', 'line-early', '--only', 'narrow'], 'comp Cr'),
        ]
        for arguments, message in checks:
            if expect_failure(['--cases', args.cases] + arguments, message):
                failed += 1
            else:
                passed += 1

    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
