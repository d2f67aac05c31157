#!/usr/bin/env python3
# Size by unit of the synthesized netlist

import gzip
import os
import re
import sys

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LIB_DIR = os.path.join(PLATFORM_DIR, "lib", "NLDM")
LIBERTY_FILES = [
    "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "fakeram_256x128.lib",
]

# Rows in data-flow order, each a label and the instance prefixes it takes
UNITS = [
    ("command decoder", ["u_command_decoder"]),
    ("block sequencer", ["u_block_sequencer"]),
    ("neighbor store", ["u_neighbor_store"]),
    ("reference builder", ["u_reference_builder"]),
    ("angular predictor", ["u_angular_predictor"]),
    ("cross-component", ["u_cross_component"]),
    ("residual buffer", ["u_residual_buffer"]),
    ("reconstruction", ["u_reconstruction"]),
    ("memory BIST", ["u_memory_bist"]),
    ("SRAM wrappers (16)", ["u_mem_"]),
    ("unit clock gates (10)", ["u_cg_"]),
    ("test clock mux", ["u_clock_mux"]),
]
GLUE = "top level (no unit prefix)"

DECLARATION = re.compile(r"^(module|input|output|inout|wire|assign|endmodule)\b")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"^\s*\.([A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+")
OUTPUT_PIN = re.compile(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output")
ANONYMOUS = re.compile(r"^_\d+_$")


def fail(message):
    print(f"unit_size: error: {message}", file=sys.stderr)
    sys.exit(1)


def flatten(text):
    return " ".join(text.split())


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    areas = {}
    flops = set()
    outputs = {}
    for path in paths:
        print(f"reading {path}", file=sys.stderr)
        try:
            with open_text(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        starts = [m for m in re.finditer(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)\s*;?", body)
            if area:
                areas[match.group(1)] = float(area.group(1))
            if re.search(r"\bff\s*\(", body):
                flops.add(match.group(1))
            outputs[match.group(1)] = {pin.group(1) for pin in OUTPUT_PIN.finditer(body)}
    return areas, flops, outputs


def statements(path):
    # Yield each statement with the line it starts on, comments removed
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    line = 1
    for piece in re.split(r"(;|\bendmodule\b)", text):
        if piece == ";":
            continue
        stripped = piece.strip()
        if stripped:
            yield line + piece[: len(piece) - len(piece.lstrip())].count("\n"), stripped
        line += piece.count("\n")


def unit_of(name):
    name = name.lstrip("\\")
    for label, prefixes in UNITS:
        for prefix in prefixes:
            if name.startswith(prefix) and (prefix.endswith("_") or name[len(prefix):][:1] == "."):
                return label
    return GLUE


def split_pins(text):
    pins = []
    depth = 0
    current = ""
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            pins.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        pins.append(current)
    return pins


def read_netlist(path, areas, outputs):
    instances = []
    drivers = {}
    loads = {}
    modules = 0
    print(f"reading {path}", file=sys.stderr)
    for line, statement in statements(path):
        keyword = DECLARATION.match(statement)
        if keyword:
            if keyword.group(1) == "module":
                modules += 1
                if modules > 1:
                    fail(f"{path}:{line}: a second module, the netlist must be flat")
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            fail(f"{path}:{line}: cannot parse: {flatten(statement)[:80]}")
        cell, name, connections = instance.groups()
        if cell not in areas:
            fail(f"{path}:{line}: cell {cell} of {name} has no area in the Liberty files")
        index = len(instances)
        instances.append((cell, name.lstrip("\\"), unit_of(name)))
        for pin in split_pins(connections):
            connection = PIN.match(pin)
            if not connection:
                fail(f"{path}:{line}: cannot parse connection of {name}: {flatten(pin)[:60]}")
            for net in NET.findall(connection.group(2)):
                net = re.sub(r"\s+", "", net)
                if connection.group(1) in outputs[cell]:
                    drivers.setdefault(index, []).append(net)
                else:
                    loads.setdefault(net, []).append(index)
    if modules != 1:
        fail(f"{path}: found {modules} modules, expected one")
    return instances, drivers, loads


def owner_by_fanout(start, instances, drivers, loads):
    # Synthesis leaves the combinational cells of some units unnamed at the top
    # level, so each such cell is counted with the unit whose named cells it
    # reaches first through its fanout.
    seen = {start}
    frontier = [start]
    while frontier:
        reached = {}
        following = []
        for index in frontier:
            for net in drivers.get(index, []):
                for load in loads.get(net, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    _, name, unit = instances[load]
                    if unit == GLUE and ANONYMOUS.match(name):
                        following.append(load)
                    else:
                        reached[unit] = reached.get(unit, 0) + 1
        if reached:
            return max(sorted(reached), key=lambda unit: reached[unit])
        frontier = following
    return GLUE


def tally(instances, drivers, loads, areas, flops):
    labels = [label for label, _ in UNITS] + [GLUE]
    named = {label: [0, 0, 0.0] for label in labels}
    driven = {label: [0, 0.0] for label in labels}
    for index, (cell, name, unit) in enumerate(instances):
        named[unit][0] += 1
        named[unit][1] += cell in flops
        named[unit][2] += areas[cell]
        owner = unit
        if unit == GLUE and ANONYMOUS.match(name):
            owner = owner_by_fanout(index, instances, drivers, loads)
        driven[owner][0] += 1
        driven[owner][1] += areas[cell]
    return labels, named, driven


def print_table(labels, named, driven):
    header = ["unit", "cells", "flops", "area (um2)", "cells by fanout", "area by fanout (um2)"]
    rows = []
    for label in labels:
        count, flop_count, area = named[label]
        rows.append([label, f"{count:,}", f"{flop_count:,}", f"{area:,.1f}",
                     f"{driven[label][0]:,}", f"{driven[label][1]:,.1f}"])
    rows.append(["total",
                 f"{sum(row[0] for row in named.values()):,}",
                 f"{sum(row[1] for row in named.values()):,}",
                 f"{sum(row[2] for row in named.values()):,.1f}",
                 f"{sum(row[0] for row in driven.values()):,}",
                 f"{sum(row[1] for row in driven.values()):,.1f}"])

    # Print a simple table, text left and figures right
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        texts = [row[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(row[1:], widths[1:])]
        print("  ".join(texts))
    print(rule)


def main():
    if len(sys.argv) < 2:
        fail("usage: unit_size.py NETLIST [LIBERTY ...]")
    liberty = sys.argv[2:] or [os.path.join(LIB_DIR, name) for name in LIBERTY_FILES]
    areas, flops, outputs = read_liberty(liberty)
    instances, drivers, loads = read_netlist(sys.argv[1], areas, outputs)
    print(f"assigning {len(instances):,} cells to units", file=sys.stderr)
    print_table(*tally(instances, drivers, loads, areas, flops))


if __name__ == "__main__":
    main()
