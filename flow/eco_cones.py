#!/usr/bin/env python3
"""Fan-in cones of changed pins in a flat netlist"""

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


# Read the ports and instances of a flat netlist
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for direction, body in re.findall(r"\b(input|output)\s+([^;]+);", text):
        body = re.sub(r"\[[^\]]*\]", "", body)
        for name in body.replace(",", " ").split():
            ports[name] = direction
    buses = {}
    for direction, msb, lsb, body in re.findall(r"\b(input|output)\s+\[(\d+):(\d+)\]\s*([^;]+);", text):
        for name in body.replace(",", " ").split():
            buses[name] = (int(msb), int(lsb))
    instances = {}
    statement = re.compile(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for master, name, body in statement.findall(text):
        if master in ("module", "input", "output", "wire", "assign", "reg", "endmodule"):
            continue
        pins = {}
        for pin, net in connection.findall(body):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:]
            if net:
                pins[pin] = net
        instances[name.lstrip("\\")] = {"master": master, "pins": pins}
    return ports, buses, instances


# Write a value as a Tcl dict or list
def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(key)} {tcl_value(value[key])}" for key in sorted(value)) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    if not text or any(c in text for c in "{}\\ \"\n"):
        raise ValueError(f"cannot quote {text!r}")
    return "{" + text + "}"


def is_register(master, pins):
    return "CLK" in pins or master.startswith("fakeram")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pin", action="append", required=True, help="INSTANCE/PIN whose fan-in cone is wanted")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    ports, buses, instances = read_netlist(args.netlist)
    print(f"eco_cones: {len(instances)} instances and {len(ports)} ports in {args.netlist}")

    # Map every net to its driver
    drivers = {}
    for name, port_direction in ports.items():
        if port_direction == "input":
            if name in buses:
                msb, lsb = buses[name]
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    drivers[f"{name}[{bit}]"] = {"port": f"{name}[{bit}]"}
            else:
                drivers[name] = {"port": name}
    unknown = set()
    for name, instance in instances.items():
        cell_pins = directions.get(instance["master"])
        if cell_pins is None:
            unknown.add(instance["master"])
            continue
        for pin, net in instance["pins"].items():
            if cell_pins.get(pin) == "output":
                drivers[net] = {"inst": name, "pin": pin}
    if unknown:
        print(f"eco_cones: no abstract for {sorted(unknown)}")
        sys.exit(1)

    # Walk back from each changed pin to registers, macros and ports
    cells = {}
    leaves = {}
    endpoints = []
    for target in args.pin:
        inst_name, pin = target.rsplit("/", 1)
        if inst_name not in instances or pin not in instances[inst_name]["pins"]:
            print(f"eco_cones: {target} is not in the netlist")
            sys.exit(1)
        net = instances[inst_name]["pins"][pin]
        endpoints.append({"inst": inst_name, "pin": pin, "net": net})
        pending = [net]
        while pending:
            net = pending.pop()
            if net in leaves or any(net in cell["outputs"] for cell in cells.values()):
                continue
            driver = drivers.get(net)
            if driver is None:
                print(f"eco_cones: net {net} has no driver")
                sys.exit(1)
            if "port" in driver:
                leaves[net] = driver
                continue
            instance = instances[driver["inst"]]
            if is_register(instance["master"], instance["pins"]):
                leaves[net] = {"inst": driver["inst"], "pin": driver["pin"], "master": instance["master"]}
                continue
            cell_pins = directions[instance["master"]]
            outputs = [p for p in instance["pins"] if cell_pins.get(p) == "output"]
            cells[driver["inst"]] = {"master": instance["master"], "pins": instance["pins"],
                                     "outputs": [instance["pins"][p] for p in outputs]}
            for input_pin, input_net in instance["pins"].items():
                if cell_pins.get(input_pin) == "input":
                    pending.append(input_net)
        print(f"eco_cones: {target} has {len(cells)} cells in the cones so far, {len(leaves)} leaves")

    with open(args.out, "w") as out:
        out.write("# Fan-in cones of " + " ".join(args.pin) + ", written by flow/eco_cones.py\n")
        out.write("set cones " + tcl_value({"endpoints": endpoints, "cells": cells, "leaves": leaves}) + "\n")
    print(f"eco_cones: wrote {len(cells)} cells and {len(leaves)} leaves to {args.out}")


if __name__ == "__main__":
    main()
