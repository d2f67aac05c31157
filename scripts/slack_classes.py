#!/usr/bin/env python3
"""Setup and hold slack by path class, from the sign-off's timing tables.

Reads OUT/timing/MODE/CORNER/sta.tsv of a sign-off run (its 'slack' rows: kind, check, endpoint,
startpoint, slack in ns) and prints, for each mode and corner, the worst slack, the total negative
slack and the failing endpoints of each path class, the worst path of each class, and the setup
slack of every SRAM's inputs (the write side) and outputs (the read side).

    python3 scripts/slack_classes.py build/signoff/NAME [--modes func bist] [--corners SS FF]

It stops with an error where a table is missing or a slack row can't be read.
"""

import argparse
import csv
import os
import re
import sys

csv.field_size_limit(1 << 30)

# Path classes, the first that matches wins: (name, test of endpoint and startpoint)
MACRO = re.compile(r"^(u_mem_\w+?)\.u_macro/")
MACRO_GATE = re.compile(r"^(u_mem_\w+?)\.u_cg_macro\.u_icg/ENA$")
CLASSES = [
    ("rst_n and cmd_valid into the unit gates' enables",
     lambda e, s: re.match(r"u_cg_(residual|command)\.u_icg/ENA$", e) and not "/" in s),
    ("reset_n_q fanout",
     lambda e, s: s.startswith("reset_n_q")),
    ("port inputs into port registers",
     lambda e, s: "/" not in s and s.startswith(("cmd_", "res_", "rst_n", "bist_"))),
    ("registers to output ports",
     lambda e, s: "/" not in e),
    ("SRAM write: into macro pins",
     lambda e, s: MACRO.match(e)),
    ("SRAM read: from macro pins",
     lambda e, s: MACRO.match(s)),
    ("SRAM clock gate enables",
     lambda e, s: MACRO_GATE.match(e)),
    ("unit and entry clock gate enables",
     lambda e, s: e.endswith("/ENA")),
    ("memory BIST",
     lambda e, s: e.startswith("u_memory_bist") or s.startswith(("u_memory_bist", "bist_"))),
]


def path_class(endpoint, startpoint):
    for name, test in CLASSES:
        if test(endpoint, startpoint):
            return name
    unit = re.split(r"[./]", endpoint)[0]
    return f"datapath into {unit}"


def read_rows(path):
    if not os.path.isfile(path):
        sys.exit(f"slack_classes: {path} is missing")
    rows = []
    with open(path, newline="") as table:
        for fields in csv.reader(table, delimiter="\t"):
            if not fields or fields[0] != "slack":
                continue
            if len(fields) < 6:
                sys.exit(f"slack_classes: {path}: a slack row with {len(fields)} fields: {fields}")
            kind, check, _, value, endpoint = fields[1:6]
            startpoint = fields[6] if len(fields) > 6 else ""
            try:
                slack = float(value) * 1000.0
            except ValueError:
                sys.exit(f"slack_classes: {path}: slack {value!r} is not a number")
            rows.append((kind, check, endpoint, startpoint, slack))
    if not rows:
        sys.exit(f"slack_classes: {path} has no slack rows")
    return rows


def report(out, mode, corner):
    rows = read_rows(os.path.join(out, "timing", mode, corner, "sta.tsv"))
    for kind, title in (("max", "setup"), ("min", "hold")):
        chosen = [r for r in rows if r[0] == kind]
        if not chosen:
            sys.exit(f"slack_classes: {mode} {corner}: no {title} rows")
        failing = [r for r in chosen if r[4] < 0]
        worst = min(chosen, key=lambda r: r[4])
        print(f"{mode} {corner} {title}: WNS {worst[4]:+.1f} ps, TNS {sum(r[4] for r in failing) / 1000:.1f} ns, "
              f"{len(failing)} of {len(chosen)} endpoints failing")
        classes = {}
        for row in chosen:
            classes.setdefault(path_class(row[2], row[3]), []).append(row)
        lines = []
        for name, members in classes.items():
            low = min(members, key=lambda r: r[4])
            fails = sum(1 for r in members if r[4] < 0)
            if fails or kind == "max":
                lines.append((low[4], name, fails, len(members), low))
        for slack, name, fails, count, low in sorted(lines)[:14 if kind == "max" else 6]:
            print(f"  {slack:+8.1f} ps  {fails:5d} of {count:6d} failing  {name}: {low[3]} -> {low[2]}")
        gates = {}
        inputs = {}
        for row in chosen:
            gate = MACRO_GATE.match(row[2])
            if gate:
                gates[gate.group(1)] = min(gates.get(gate.group(1), 1e9), row[4])
            pin = MACRO.match(row[2])
            if pin:
                inputs[pin.group(1)] = min(inputs.get(pin.group(1), 1e9), row[4])
        if gates:
            print(f"  SRAM {title} slack: inputs = worst endpoint at the macro's input pins; gate = its clock gate's ENA")
            for name in sorted(set(gates) | set(inputs)):
                shown = [f"{side} " + (f"{table[name]:+7.1f} ps" if name in table else "    none")
                         for side, table in (("inputs", inputs), ("gate", gates))]
                print(f"    {name:20s} {'   '.join(shown)}")
        if kind == "max":
            macros = {}
            for row in chosen:
                for side, pin in (("write", row[2]), ("read", row[3])):
                    match = MACRO.match(pin)
                    if match and (side == "write" or "/" in row[2]):
                        key = (match.group(1), side)
                        macros[key] = min(macros.get(key, 1e9), row[4])
            names = sorted({name for name, _ in macros})
            if names:
                print(f"  SRAM setup slack: write = worst path into the macro's pins; read = worst endpoint whose own worst"
                      f" path starts at its rd_out (none: no endpoint's worst path does)")
                for name in names:
                    write = macros.get((name, "write"))
                    read = macros.get((name, "read"))
                    shown = [f"{side} " + (f"{value:+7.1f} ps" if value is not None else "    none")
                             for side, value in (("write", write), ("read", read))]
                    print(f"    {name:20s} {'   '.join(shown)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="output folder of a sign-off run")
    parser.add_argument("--modes", nargs="+", default=["func", "bist"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()
    for mode in args.modes:
        for corner in args.corners:
            report(args.out, mode, corner)


if __name__ == "__main__":
    main()
