#!/usr/bin/env python3
# SLVT share of cells

import argparse
import re
import sys

KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
NETLIST_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")


def fail(message):
    print(f"check_slvt: FAIL: {message}")
    sys.exit(1)


def masters(path):
    """Return the master of every instance in a DEF or a structural netlist."""
    found = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if path.endswith(".def"):
        inside = False
        declared = None
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and line.lstrip().startswith("-"):
                match = DEF_COMPONENT.match(line)
                if not match:
                    fail(f"unparsed component line: {line.strip()}")
                found.append(match.group(2))
        if declared is None or declared != len(found):
            fail(f"{path} declares {declared} components and lists {len(found)}")
    else:
        for line in lines:
            match = NETLIST_INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                found.append(match.group(1))
        if not found:
            fail(f"no instances in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a DEF or netlist.")
    parser.add_argument("design", help="DEF (.def) or structural netlist (.v)")
    parser.add_argument("--max-pct", type=float, default=25.0)
    parser.add_argument("--spoil", help="write a copy of a DEF with every other cell made SLVT here")
    args = parser.parse_args()

    print(f"check_slvt: reading {args.design}")
    try:
        cells = masters(args.design)
    except OSError as error:
        fail(str(error))

    # Spoil a copy for the bad-input case
    if args.spoil:
        count = 0

        def to_slvt(match):
            nonlocal count
            count += 1
            if count % 2 == 0 and not PHYSICAL.match(match.group(2)):
                return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL"
            return match.group(0)

        with open(args.design) as handle:
            text = handle.read()
        pattern = re.compile(r"(^\s*-\s+\S+\s+)(\w+)_ASAP7_75t_(?:L|R|SL)\b", re.M)
        with open(args.spoil, "w") as handle:
            handle.write(pattern.sub(to_slvt, text))
        print(f"check_slvt: wrote {args.spoil} with every other kit cell made SLVT")
        return

    # Count the kit's logic cells by threshold voltage, leaving out taps, fill and decap
    counts = {"L": 0, "R": 0, "SL": 0}
    others = 0
    for master in cells:
        match = KIT_CELL.match(master)
        if not match:
            others += 1
        elif not PHYSICAL.match(match.group(1)):
            counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        fail("no kit cells found")
    share = 100.0 * counts["SL"] / total
    print(f"check_slvt: {total} cells: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}; {others} other instances (macros) left out")
    print(f"check_slvt: SLVT share {share:.2f}%, limit {args.max_pct:.2f}%")
    if share > args.max_pct:
        fail(f"SLVT share {share:.2f}% is over {args.max_pct:.2f}%")
    print("check_slvt: PASS")


if __name__ == "__main__":
    main()
