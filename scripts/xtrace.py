#!/usr/bin/env python3
"""Unknown-value trace through a gate-level dump"""

import argparse
import re
import sys
from collections import defaultdict


# Read pin directions of every cell from the abstracts
def read_directions(lef_paths):
    directions = defaultdict(dict)
    for path in lef_paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


# Read the cell type of every instance in the netlist
def read_cell_types(netlist_path):
    types = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(netlist_path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                name = match.group(2)
                if name.startswith("\\"):
                    name = name[1:]
                types[name] = match.group(1)
    return types


# Read the dump: signal codes of the top's nets and of each instance's pins, then every change
def read_dump(vcd_path, top_scope):
    nets = {}
    pins = defaultdict(dict)
    changes = defaultdict(list)
    scope = []
    with open(vcd_path) as vcd:
        for line in vcd:
            if line.startswith("$enddefinitions"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                code, name = words[3], words[4]
                path = ".".join(scope)
                if path == top_scope:
                    nets[name] = code
                elif path.startswith(top_scope + ".") and len(scope) == top_scope.count(".") + 2:
                    pins[scope[-1]][name] = code
        wanted = set(nets.values())
        for instance_pins in pins.values():
            wanted.update(instance_pins.values())
        time = 0
        for line in vcd:
            if line[0] == "#":
                time = int(line[1:])
            elif line[0] in "01xzXZ":
                code = line[1:].strip()
                if code in wanted:
                    changes[code].append((time, line[0].lower()))
            elif line[0] in "bB":
                value, code = line[1:].split()
                if code in wanted:
                    changes[code].append((time, value.lower()))
    return nets, pins, changes


class Trace:
    def __init__(self, nets, pins, changes, types, directions, period_ps, edge_ps):
        self.nets = nets
        self.pins = pins
        self.changes = changes
        self.types = types
        self.directions = directions
        self.period = period_ps
        self.edge = edge_ps
        self.driver = {}
        self.names = {code: name for name, code in nets.items()}
        for instance, instance_pins in pins.items():
            cell = types.get(instance, "")
            for pin, code in instance_pins.items():
                if directions.get(cell, {}).get(pin) == "output":
                    self.driver[code] = (instance, pin)
        self.seen = set()

    # Value of a signal at a time, after the changes at that time (before them with before=True)
    def value(self, code, time, before=False):
        result = "x"
        for change_time, value in self.changes.get(code, []):
            if change_time > time or (before and change_time == time):
                break
            result = value
        return result

    def last_change(self, code, time):
        result = None
        for change_time, value in self.changes.get(code, []):
            if change_time > time:
                break
            result = (change_time, value)
        return result

    def cycle(self, time):
        return (time - self.edge) / self.period + 1

    # Name a time by the clock edge at or before it
    def edge_name(self, time):
        edge = (time - self.edge) / self.period + 1
        if abs(edge - round(edge)) < 1e-3:
            return f"rising edge {round(edge)}"
        if abs(edge - round(edge - 0.5) - 0.5) < 1e-3:
            return f"falling edge after rising edge {round(edge - 0.5)}"
        return f"{edge:.2f} periods after rising edge 0"

    def label(self, code):
        return self.names.get(code, "?")

    def is_sequential(self, instance):
        instance_pins = self.pins[instance]
        return "CLK" in instance_pins or "clk" in instance_pins

    # Follow an unknown signal back to its sources, printing one line a step
    def follow(self, code, time, depth, max_depth, before=False):
        indent = "  " * depth
        value = self.value(code, time, before)
        if "x" not in value and "z" not in value:
            return
        key = (code, time, before)
        if key in self.seen:
            print(f"{indent}{self.label(code)} (as above)")
            return
        self.seen.add(key)
        if code not in self.driver:
            print(f"{indent}{self.label(code)} = {value} at {time} ps, driven by no cell (port or constant)")
            return
        instance, out_pin = self.driver[code]
        cell = self.types.get(instance, "?")
        inputs = {pin: pin_code for pin, pin_code in self.pins[instance].items()
                  if self.directions.get(cell, {}).get(pin) == "input"}
        if self.is_sequential(instance):
            clock_code = self.pins[instance].get("CLK", self.pins[instance].get("clk"))
            change = self.last_change(code, time)
            clock_change = self.last_change(clock_code, time)
            if clock_change is not None and (change is None or clock_change[0] > change[0]):
                # Clocked since its last write without a known result: show that edge
                change_time = clock_change[0]
                kind = "held"
            elif change is None or change[1] == "x" and change[0] == 0:
                values = " ".join(f"{pin}={self.value(pin_code, 0)}" for pin, pin_code in sorted(inputs.items()))
                print(f"{indent}{self.label(code)} = {value}: {cell} {instance}/{out_pin} unknown from the start, "
                      f"never clocked (inputs at 0 ps: {values})")
                return
            else:
                change_time = change[0]
                kind = "written"
            before_values = {pin: self.value(pin_code, change_time, True) for pin, pin_code in inputs.items()}
            after_values = {pin: self.value(pin_code, change_time) for pin, pin_code in inputs.items()}
            shown = " ".join(f"{pin}={before_values[pin]}->{after_values[pin]}" if before_values[pin] != after_values[pin]
                             else f"{pin}={before_values[pin]}" for pin in sorted(inputs))
            print(f"{indent}{self.label(code)} = {value}: {cell} {instance}/{out_pin} {kind} at {change_time} ps "
                  f"({self.edge_name(change_time)}), inputs {shown}")
            if depth >= max_depth:
                return
            # A scan flop's unselected input does not matter
            if before_values.get("SE") == "0":
                inputs.pop("SI", None)
            elif before_values.get("SE") == "1":
                inputs.pop("D", None)
            for pin in sorted(inputs):
                if "x" in before_values[pin] or "x" in after_values[pin]:
                    self.follow(inputs[pin], change_time, depth + 1, max_depth,
                                before="x" in before_values[pin] and pin != "CLK")
        else:
            shown = " ".join(f"{pin}={self.value(pin_code, time, before)}" for pin, pin_code in sorted(inputs.items()))
            print(f"{indent}{self.label(code)} = {value}: {cell} {instance}/{out_pin} at {time} ps ({self.edge_name(time)}), inputs {shown}")
            if depth >= max_depth:
                return
            for pin in sorted(inputs):
                if "x" in self.value(inputs[pin], time, before):
                    self.follow(inputs[pin], time, depth + 1, max_depth, before)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("vcd")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scope", default="xcheck_tb.dut")
    parser.add_argument("--net", action="append", required=True, help="net of the top to follow")
    parser.add_argument("--time", type=int, required=True, help="time in ps at which the net is unknown")
    parser.add_argument("--period-ps", type=float, default=943)
    parser.add_argument("--edge-ps", type=float, default=472, help="time of the first rising edge")
    parser.add_argument("--depth", type=int, default=12)
    args = parser.parse_args()

    print(f"xtrace: reading {args.netlist}", flush=True)
    types = read_cell_types(args.netlist)
    directions = read_directions(args.lef)
    print(f"xtrace: reading {args.vcd}", flush=True)
    nets, pins, changes = read_dump(args.vcd, args.scope)
    print(f"xtrace: {len(types)} instances, {len(pins)} instance scopes, {len(nets)} nets", flush=True)
    missing = [instance for instance in pins if instance not in types]
    if missing:
        print(f"xtrace: {len(missing)} dumped instances have no type in the netlist, the first {missing[0]}")
        sys.exit(1)
    trace = Trace(nets, pins, changes, types, directions, args.period_ps, args.edge_ps)
    for net in args.net:
        if net not in nets:
            print(f"xtrace: net {net} is not in the dump")
            sys.exit(1)
        print(f"xtrace: {net} at {args.time} ps ({trace.edge_name(args.time)})")
        trace.follow(nets[net], args.time, 0, args.depth)


if __name__ == "__main__":
    main()
