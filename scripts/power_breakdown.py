#!/usr/bin/env python3
# Power breakdown of a sign-off power run

import argparse
import csv
import json
import os
import re
import sys
import tomllib

csv.field_size_limit(1 << 30)

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.01

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
TCL_ESCAPE = re.compile(r"\\(.)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
UNIT = re.compile(r"^(u_\w+?)\.")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TOP_ORIGINS = [
    ("clock tree buffers (clkbuf_*)", re.compile(r"^clkbuf_")),
    ("macro clock chains (clock_chain*, macro_clock_delay*)", re.compile(r"^(clock_chain|macro_clock_delay)\d")),
    ("repair buffers (rebuffer*)", re.compile(r"^rebuffer\d")),
    ("hold buffers (hold*)", re.compile(r"^hold\d")),
    ("remapped and slew buffers (remap*, load_slew*)", re.compile(r"^(remap|load_slew)\d")),
    ("port buffers (input*, output*)", re.compile(r"^(input|output)\d")),
    ("top-level registers", re.compile(r"\$_")),
    ("functional ECO cells (feco_cell_*)", re.compile(r"^feco_cell_")),
    ("top-level synthesis cells (_N_)", re.compile(r"^_\d+_$")),
    ("fill, decap and tap cells", re.compile(r"^(FILLER_|TAP_|PHY_EDGE_)")),
]
CLOCK_KINDS = [
    ("clock gates (ICG*)", re.compile(r"^ICG")),
    ("buffers and inverters", re.compile(r"^(BUF|INV|CKINV)")),
    ("delay cells (HB*)", re.compile(r"^HB")),
]
MACRO_BRANCH = re.compile(r"^(clock_chain|macro_clock_delay)\d")


def fail(message):
    print(f"power_breakdown: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"power_breakdown: {message}", file=sys.stderr, flush=True)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


def close(value, reference):
    return abs(value - reference) <= TOLERANCE * abs(reference) + 1e-9


def table(title, headers, rows):
    print()
    print(title)
    text = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[i]) for row in [headers] + text) for i in range(len(headers))]
    rule = "  ".join("-" * width for width in widths)
    print(rule)
    print("  ".join(h.ljust(w) if i == 0 else h.rjust(w) for i, (h, w) in enumerate(zip(headers, widths))))
    print(rule)
    for row in text:
        print("  ".join(c.ljust(w) if i == 0 else c.rjust(w) for i, (c, w) in enumerate(zip(row, widths))))
    print(rule)


def mw(watts):
    return f"{watts * 1e3:.3f}"


# Sign-off report and per-instance table

def read_report(out):
    path = need(os.path.join(out, "report.json"))
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{path}: no figures ({error})")
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path}: figure {name} is missing")
    return figures


def read_instances(out):
    path = need(os.path.join(out, "power", "instances.tsv"))
    rows = []
    with open(path, newline="") as handle:
        lines = csv.reader(handle, delimiter="\t")
        if next(lines, None) != HEADER:
            fail(f"{path}: the header is not {' '.join(HEADER)}")
        for number, fields in enumerate(lines, start=2):
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, not 6")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: a power figure is not a number: {fields}")
            if not close(internal + switching + leakage, total):
                fail(f"{path}:{number}: the parts do not add up to total_w")
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        fail(f"{path} has no instances")
    return rows


def read_groups(out):
    path = need(os.path.join(out, "power", "clocks.log"))
    groups = {"sequential": set(), "clock": set()}
    finished = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if line.startswith("GROUP "):
                fields = line.split(" ", 2)
                if len(fields) != 3 or fields[1] not in groups:
                    fail(f"{path}:{number}: unparsed line: {line}")
                groups[fields[1]].add(fields[2])
            elif line == "SCRIPT FINISHED":
                finished = True
            elif not (line.startswith(("CLOCK ", "[WARNING", "[INFO")) or not line.strip()):
                fail(f"{path}:{number}: unparsed line: {line}")
    if not finished:
        fail(f"{path}: the session did not finish")
    return groups


def read_run_log(out):
    path = need(os.path.join(out, "activity", "run.log"))
    with open(path) as handle:
        text = handle.read()
    cycles = re.search(r"^FIGURE cycles (\d+)$", text, re.M)
    clock = re.search(r"^SIGNOFF clock (\S+) ([0-9.]+) (\d+)$", text, re.M)
    if not cycles or not clock:
        fail(f"{path}: no 'FIGURE cycles' or 'SIGNOFF clock' line")
    return int(cycles.group(1)), clock.group(1), float(clock.group(2)) * 1e-9


def read_added_mw(limits, cell):
    with open(need(limits), "rb") as handle:
        try:
            settings = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            fail(f"{limits}: {error}")
    value = settings.get("power", {}).get("macro_mw", {}).get(cell)
    if not isinstance(value, (int, float)):
        fail(f"{limits}: no [power] macro_mw.{cell}")
    return value * 1e-3


# Liberty view of the macro

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def first(self, name, default=None):
        return self.attrs.get(name, [default])[0]

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"\\]+)', re.S)


def liberty_tokens(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: unparsed text {text[position:position + 30]!r}")
        position = match.end()
        token = match.group(1) or match.group(2) or match.group(3)
        if token:
            tokens.append(token.strip('"') if match.group(1) else token)
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(path)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            fail(f"{path}: ends inside a group")
        token = tokens[index]
        if expected and token != expected:
            fail(f"{path}: expected {expected!r}, found {token!r} after {' '.join(tokens[max(0, index - 6):index])}")
        index += 1
        return token

    def body(group):
        nonlocal index
        while tokens[index] != "}":
            name = take()
            if tokens[index] == ":":
                take(":")
                value = []
                while tokens[index] != ";":
                    value.append(take())
                take(";")
                group.attrs.setdefault(name, []).append(" ".join(value))
                continue
            take("(")
            args = []
            while tokens[index] != ")":
                token = take()
                if token != ",":
                    args.append(token)
            take(")")
            if index < len(tokens) and tokens[index] == "{":
                take("{")
                child = Group(name, args)
                body(child)
                take("}")
                group.groups.append(child)
            else:
                if index < len(tokens) and tokens[index] == ";":
                    take(";")
                group.attrs.setdefault(name, []).append(args)

    root = Group("root", [])
    while index < len(tokens):
        name = take()
        take("(")
        args = []
        while tokens[index] != ")":
            args.append(take())
        take(")")
        take("{")
        library = Group(name, args)
        body(library)
        take("}")
        root.groups.append(library)
    libraries = root.children("library")
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} library groups, not 1")
    return libraries[0]


def unit_value(text, path, name):
    match = re.fullmatch(r'"?([0-9.]+)\s*(m|u|n|p|f)?(V|W|A|s)"?', str(text))
    if not match:
        fail(f"{path}: {name} {text!r} is not a unit")
    scale = {None: 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}[match.group(2)]
    return float(match.group(1)) * scale


def constant_table(group, path, where):
    values = [float(v) for text in group.attrs.get("values", [[]])[0] for v in text.split(",")]
    if not values:
        fail(f"{path}: {where} has no values")
    if max(values) != min(values):
        fail(f"{path}: {where} depends on slew or load, which this script does not look up")
    return values[0]


def macro_views(path):
    library = parse_liberty(path)
    for name in ("voltage_unit", "leakage_power_unit", "nom_voltage"):
        if name not in library.attrs:
            fail(f"{path}: library attribute {name} is missing")
    load_unit = library.attrs.get("capacitive_load_unit")
    if not load_unit or len(load_unit[0]) != 2:
        fail(f"{path}: capacitive_load_unit is missing")
    farad = float(load_unit[0][0]) * {"pf": 1e-12, "ff": 1e-15}[load_unit[0][1].lower()]
    energy_unit = unit_value(library.first("voltage_unit"), path, "voltage_unit") * farad
    leakage_unit = unit_value(library.first("leakage_power_unit"), path, "leakage_power_unit")
    buses = {}
    for kind in library.children("type"):
        start = int(kind.first("bit_from"))
        end = int(kind.first("bit_to"))
        step = 1 if end >= start else -1
        buses[kind.args[0]] = list(range(start, end + step, step))

    views = {}
    for cell in library.children("cell"):
        if "cell_leakage_power" not in cell.attrs:
            fail(f"{path}: cell {cell.args[0]} has no cell_leakage_power")
        pins = {}
        groups = [(pin, [pin.args[0]]) for pin in cell.children("pin")]
        for bus in cell.children("bus"):
            bits = buses.get(bus.first("bus_type"))
            if bits is None:
                fail(f"{path}: bus {bus.args[0]} has no type")
            groups.append((bus, [f"{bus.args[0]}[{bit}]" for bit in bits]))
        for group, names in groups:
            powers = []
            for power in group.children("internal_power"):
                where = f"{cell.args[0]}/{group.args[0]} internal_power"
                energies = [constant_table(table, path, where) for kind in ("rise_power", "fall_power")
                            for table in power.children(kind)]
                if not energies:
                    fail(f"{path}: {where} has no rise_power or fall_power")
                if power.first("related_pin"):
                    fail(f"{path}: {where} has a related pin, which this script does not handle")
                powers.append((power.first("when"), sum(energies) / len(energies) * energy_unit))
            direction = group.first("direction")
            if powers and direction != "input":
                fail(f"{path}: internal power on the {direction} pin {group.args[0]} is not handled")
            for name in names:
                pins[name] = {"bus": group.args[0], "is_bus": group.kind == "bus", "direction": direction,
                              "clock": group.first("clock") == "true",
                              "capacitance": float(group.first("capacitance", 0.0)) * farad, "powers": powers}
        views[cell.args[0]] = {"leakage": float(cell.first("cell_leakage_power")) * leakage_unit, "pins": pins,
                               "voltage": float(library.first("nom_voltage"))}
    return views


def when_probability(expression, duty_of):
    # Take the pins as independent, as OpenSTA does
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!&*|+^()']|\S", expression)
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def primary():
        nonlocal index
        token = peek()
        index += 1
        if token == "!":
            return 1.0 - primary()
        if token == "(":
            value = either()
            if peek() != ")":
                fail(f"when {expression!r}: unbalanced parentheses")
            index += 1
        elif token in ("0", "1"):
            value = float(token)
        elif token and re.fullmatch(r"[A-Za-z_][\w\[\]]*", token):
            value = duty_of(token)
        else:
            fail(f"when {expression!r}: unparsed token {token!r}")
        while peek() == "'":
            index += 1
            value = 1.0 - value
        return value

    def both():
        nonlocal index
        value = primary()
        while peek() in ("&", "*"):
            index += 1
            value *= primary()
        return value

    def exclusive():
        nonlocal index
        value = both()
        while peek() == "^":
            index += 1
            other = both()
            value = value * (1.0 - other) + other * (1.0 - value)
        return value

    def either():
        nonlocal index
        value = exclusive()
        while peek() in ("|", "+"):
            index += 1
            other = exclusive()
            value = value + other - value * other
        return value

    result = either()
    if peek() is not None:
        fail(f"when {expression!r}: unparsed token {peek()!r}")
    return result


# Activity of the workload run

def read_activity(out, macros):
    path = need(os.path.join(out, "activity", "activity.tcl"))
    activity = {}
    applied = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if applied:
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                if line.startswith("foreach {objects setter}"):
                    applied = True
                    continue
                fail(f"{path}:{number}: unparsed line: {line[:120]}")
            name = TCL_ESCAPE.sub(r"\1", match.group(1))
            owner = name.rsplit(".", 1)[0] if "." in name else ""
            if owner and owner not in macros:
                continue
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: activity {match.group(2)!r} {match.group(3)!r} is not a number")
    if not applied:
        fail(f"{path}: ends before the loop that applies the activities")
    return activity


# Macro split by pin group

def split_macro(name, cell, view, activity, switching_w):
    """Internal power of each pin group: the pin's Liberty energy, averaged over rise and fall and
    weighted by the probability of its 'when', times its toggle density, as OpenSTA computes it.
    OpenSTA leaves out the internal_power groups of bus pins, so those are kept apart."""
    def pin_activity(pin):
        key = f"{name}.{pin}"
        if key not in activity:
            fail(f"{name} ({cell}): pin {pin} has no activity")
        return activity[key]

    groups = {}
    clock_w = other_w = 0.0
    for pin, attributes in view["pins"].items():
        if attributes["direction"] != "input":
            continue
        density = pin_activity(pin)[0]
        power = sum(energy * (when_probability(when, lambda p: pin_activity(p)[1]) if when else 1.0)
                    for when, energy in attributes["powers"]) * density
        load = 0.5 * attributes["capacitance"] * view["voltage"] ** 2 * density
        entry = groups.setdefault(attributes["bus"], [0.0, 0.0, 0.0])
        if attributes["is_bus"]:
            entry[1] += power
        elif attributes["clock"]:
            entry[0] += power
            clock_w += power
        else:
            entry[0] += power
            other_w += power
        entry[2] += load
    groups["output nets (switching)"] = [switching_w, 0.0, 0.0]
    return clock_w, other_w, groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="output folder of a sign-off run with the power check")
    parser.add_argument("--limits", default=os.path.join(REPO, "signoff", "ipred.limits.toml"),
                        help="limits file whose [power] macro_mw the sign-off added")
    parser.add_argument("--enable-pin", default="ce_in", help="macro pin whose duty is its enabled share")
    args = parser.parse_args()
    out = args.out

    # Read the sign-off's files
    progress(f"reading {out}")
    figures = read_report(out)
    instances = read_instances(out)
    groups = read_groups(out)
    workload_cycles, clock_name, period = read_run_log(out)
    views = {}
    for entry in sorted(os.listdir(os.path.join(out, "power"))):
        if re.fullmatch(r"macro\d+\.lib", entry):
            progress(f"reading power/{entry}")
            views.update(macro_views(os.path.join(out, "power", entry)))
    if not views:
        fail(f"{out}/power has no macro view (macroN.lib)")
    macros = {row[0]: row for row in instances if row[1] in views}

    # Sum instances by group
    kinds = {}
    sums = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
    group_sums = {"macro": 0.0, "clock": 0.0, "sequential": 0.0, "combinational": 0.0}
    for name, cell, internal, switching, leakage, total in instances:
        if name in macros:
            kind = "macro"
        elif name in groups["clock"]:
            kind = "clock"
        elif name in groups["sequential"]:
            kind = "sequential"
        else:
            kind = "combinational"
        kinds[name] = kind
        group_sums[kind] += total
        for key, value in zip(sums, (internal, switching, leakage, total)):
            sums[key] += value

    # Check the table against the report
    # The sign-off adds [power] macro_mw of each macro instance to power_mw and macro_power_mw only, not to
    # instances.tsv or to the internal, switching and leakage figures.
    added = {cell: read_added_mw(args.limits, cell) for cell in {row[1] for row in macros.values()}}
    added_total = sum(added[row[1]] for row in macros.values())
    checks = [
        ("power_mw", sums["total"] + added_total, "instances.tsv plus the added macro power"),
        ("internal_power_mw", sums["internal"], "instances.tsv"),
        ("switching_power_mw", sums["switching"], "instances.tsv"),
        ("leakage_power_mw", sums["leakage"], "instances.tsv"),
        ("macro_power_mw", group_sums["macro"] + added_total, "macro instances plus the added macro power"),
        ("clock_power_mw", group_sums["clock"], "instances named GROUP clock in clocks.log"),
        ("sequential_power_mw", group_sums["sequential"], "instances named GROUP sequential in clocks.log"),
        ("combinational_power_mw", group_sums["combinational"], "every other cell"),
    ]
    rows = []
    for figure, value, source in checks:
        if not close(value, figures[figure] * 1e-3):
            fail(f"{figure} is {figures[figure]:.3f} mW in report.json, {value * 1e3:.3f} mW from {source}")
        rows.append((figure, f"{figures[figure]:.3f}", mw(value), source))
    for name in groups["clock"] | groups["sequential"]:
        if name not in kinds:
            fail(f"power/clocks.log names {name}, which power/instances.tsv lacks")
    if not macros:
        fail("no instance of a macro in power/instances.tsv")
    progress("reading activity/activity.tcl")
    activity = read_activity(out, set(macros))
    if clock_name not in activity:
        fail(f"activity.tcl has no activity for the clock port {clock_name}")
    window_cycles = figures["workload_ns"] * 1e-9 / period
    table(f"Sign-off figures (mW), {clock_name} at {period * 1e9:.3f} ns, window {figures['workload_ns']:.1f} ns"
          f" = {window_cycles:.0f} cycles, workload {workload_cycles} cycles from the first"
          " command",
          ["figure", "report", "recomputed", "recomputed from"], rows)

    # Split each macro
    progress("splitting the macros by pin group")
    enable = args.enable_pin
    macro_rows = []
    duty_rows = []
    pin_groups = {}
    totals = [0.0] * 7
    duties = []
    for name in sorted(macros):
        _, cell, internal, switching, leakage, total = macros[name]
        view = views[cell]
        clock_w, other_w, by_group = split_macro(name, cell, view, activity, switching)
        for group, values in by_group.items():
            entry = pin_groups.setdefault(group, [0.0, 0.0, 0.0])
            for i, value in enumerate(values):
                entry[i] += value
        leakage_w = view["leakage"]
        added_w = added[cell]
        if not close(clock_w + other_w, internal):
            fail(f"{name}: internal power {internal * 1e3:.4f} mW in instances.tsv, "
                 f"{(clock_w + other_w) * 1e3:.4f} mW from the Liberty view and the activity")
        if not close(leakage_w, leakage):
            fail(f"{name}: leakage {leakage * 1e6:.2f} uW in instances.tsv, {leakage_w * 1e6:.2f} uW in the view")
        if not close(clock_w + other_w + leakage_w + switching, total):
            fail(f"{name}: the split adds up to {(clock_w + other_w + leakage_w + switching) * 1e3:.4f} mW, "
                 f"instances.tsv has {total * 1e3:.4f} mW")
        parts = [clock_w, other_w, leakage_w, added_w, switching, clock_w + other_w + leakage_w + added_w + switching,
                 total]
        totals = [a + b for a, b in zip(totals, parts)]
        macro_rows.append([name] + [mw(value) for value in parts])

        clock_pins = [pin for pin, attributes in view["pins"].items() if attributes["clock"]]
        if len(clock_pins) != 1 or f"{name}.{enable}" not in activity:
            fail(f"{name}: needs one clock pin and the activity of {enable}")
        clock_density = activity[f"{name}.{clock_pins[0]}"][0]
        duty = activity[f"{name}.{enable}"][1]
        duties.append(duty)
        enabled = duty * window_cycles
        duty_rows.append([name, f"{duty * 100:.2f}", f"{enabled:.0f}", f"{enabled / workload_cycles * 100:.1f}",
                          f"{clock_density * period:.3f}", f"{clock_density / 1e9:.4f}"])
    if not close(totals[5], figures["macro_power_mw"] * 1e-3):
        fail(f"the macros' split adds up to {totals[5] * 1e3:.3f} mW, report.json has macro_power_mw "
             f"{figures['macro_power_mw']:.3f}")
    macro_rows.append(["all macros"] + [mw(value) for value in totals])
    table("Macros (mW): (a) clock pin internal, (b) other pins internal, (c) leakage, (d) added by the sign-off,"
          " (e) switching of the nets they drive; instances.tsv carries all but (d)",
          ["instance", "(a)", "(b)", "(c)", "(d)", "(e)", "sum", "instances.tsv"], macro_rows)

    mean = sum(duties) / len(duties)
    duty_rows.append(["mean", f"{mean * 100:.2f}", "", "", "", ""])
    table(f"Macro duty: {enable} static probability over the {window_cycles:.0f}-cycle window, and clock pin toggles",
          ["instance", f"{enable} duty %", "enabled cycles", f"of {workload_cycles} %", "clk toggles/cycle",
           "clk toggles/ns"], duty_rows)

    rows = [[group] + [mw(value) for value in values] for group, values in pin_groups.items()]
    table("Macro power by pin group, all macros (mW); the input pins' load is part of the driving cells' switching",
          ["pin group", "in the sign-off", "in the view only", "pin load on its nets"], rows)

    gated = figures["power_mw"] * 1e-3 - totals[0]
    table("Clock gate per macro at the measured mean duty, before the gates' own power (mW)",
          ["case", "total"],
          [["as signed off", f"{figures['power_mw']:.3f}"],
           ["less the macro clock pins (a)", mw(gated)],
           [f"with (a) scaled by the mean duty {mean:.4f}", mw(gated + totals[0] * mean)]])

    # Clock network by cell kind
    # clocks.log names the cells that the sign-off counted as clock. The clock pins of registers and macros stay in
    # their own groups, since instances.tsv gives one figure per instance.
    clock_rows = {}
    for name, cell, internal, switching, leakage, total in instances:
        if kinds[name] != "clock":
            continue
        label = next((label for label, pattern in CLOCK_KINDS if pattern.match(cell)), f"other ({cell})")
        for key in (label,) + (("of them, on the macro clock chains",) if MACRO_BRANCH.match(name) else ()):
            entry = clock_rows.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            for i, value in enumerate((internal, switching, leakage, total), start=1):
                entry[i] += value
    rows = [[label, entry[0]] + [mw(value) for value in entry[1:]]
            for label, entry in sorted(clock_rows.items(), key=lambda item: (item[0].startswith("of them"),
                                                                              -item[1][4]))]
    table(f"Clock network (mW): cells whose outputs carry a clock, {figures['clock_power_mw']:.3f} mW in the report;"
          " register and macro clock pins are counted in their own groups",
          ["kind", "cells", "internal", "switching", "leakage", "total"], rows)

    # Logic by group, unit and origin
    logic = {}
    units = {}
    origins = {}
    for name, cell, internal, switching, leakage, total in instances:
        kind = kinds[name]
        if kind == "macro":
            continue
        entry = logic.setdefault(kind, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 0 if PHYSICAL.match(cell) else 1
        for i, value in enumerate((internal, switching, leakage, total), start=1):
            entry[i] += value
        match = UNIT.match(name)
        unit = match.group(1) if match else "(top level)"
        units.setdefault(unit, {"clock": 0.0, "sequential": 0.0, "combinational": 0.0, "cells": 0})
        units[unit][kind] += total
        units[unit]["cells"] += 0 if PHYSICAL.match(cell) else 1
        if not match:
            origin = next((label for label, pattern in TOP_ORIGINS if pattern.search(name)), "other")
            entry = origins.setdefault(origin, {"clock": 0.0, "sequential": 0.0, "combinational": 0.0, "cells": 0})
            entry[kind] += total
            entry["cells"] += 1
    rows = [[kind, entry[0]] + [mw(value) for value in entry[1:]] for kind, entry in logic.items()]
    all_logic = [sum(entry[i] for entry in logic.values()) for i in range(5)]
    rows.append(["all logic", all_logic[0]] + [mw(value) for value in all_logic[1:]])
    table("Logic by group (mW), cells without fill, decap and tap cells",
          ["group", "cells", "internal", "switching", "leakage", "total"], rows)

    for title, source in (("Logic by unit (mW), cells without fill, decap and tap cells", units),
                          ("Top-level logic by origin (mW)", origins)):
        rows = []
        for label, entry in sorted(source.items(), key=lambda item: -sum(item[1][k] for k in
                                                                           ("clock", "sequential", "combinational"))):
            parts = [entry["clock"], entry["sequential"], entry["combinational"]]
            rows.append([label, entry["cells"]] + [mw(value) for value in parts] + [mw(sum(parts))])
        table(title, ["unit" if source is units else "origin", "cells", "clock", "sequential", "combinational",
                      "total"], rows)

    # Leakage by threshold voltage
    by_vt = {}
    for name, cell, internal, switching, leakage, total in instances:
        if kinds[name] == "macro":
            label = "macros"
        elif PHYSICAL.match(cell):
            label = "fill, decap, tap"
        else:
            match = VT_SUFFIX.search(cell)
            label = VT_NAMES[match.group(1)] if match else "other cells"
        entry = by_vt.setdefault(label, [0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += leakage
        entry[2] += internal + switching
        entry[3] += total
    rows = [[label, entry[0], mw(entry[1]), f"{entry[1] / sums['leakage'] * 100:.1f}", mw(entry[2]), mw(entry[3])]
            for label, entry in sorted(by_vt.items())]
    table(f"Leakage by threshold voltage (mW), {figures['leakage_power_mw']:.3f} mW in the report",
          ["cells", "count", "leakage", "of leakage %", "dynamic", "total"], rows)
    progress("done")


if __name__ == "__main__":
    main()
