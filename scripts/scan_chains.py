#!/usr/bin/env python3
# Scan chain trace

import argparse
import re
import sys

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
OTHER_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC)\w*_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def fail(message):
    print(f"scan_chains: FAIL: {message}")
    sys.exit(1)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def parse_net(tokens, index):
    """Read one single-bit net expression; return (net or None, next index)."""
    token = tokens[index]
    if token == "{":
        depth = 0
        while True:
            if tokens[index] == "{":
                depth += 1
            elif tokens[index] == "}":
                depth -= 1
                if depth == 0:
                    return None, index + 1
            index += 1
    if token == ")":
        return None, index
    if re.match(r"\d", token):
        return None, index + 1
    net = name_of(token)
    index += 1
    if tokens[index] == "[":
        net += "[" + tokens[index + 1] + "]"
        if tokens[index + 2] != "]":
            raise ValueError(f"part select on {net}")
        index += 3
    return net, index


def read_netlist(path):
    """Return the instances {name: (cell, {pin: net})} and the assign aliases {lhs: rhs}."""
    with open(path) as handle:
        text = handle.read()
    tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))]
    instances = {}
    aliases = {}
    index = 0
    declarations = {"module", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}
    while index < len(tokens):
        token = tokens[index]
        if token in declarations:
            while tokens[index] != ";":
                index += 1
            index += 1
        elif token == "endmodule":
            index += 1
        elif token == "assign":
            lhs, index = parse_net(tokens, index + 1)
            if tokens[index] != "=":
                raise ValueError(f"assign to {lhs} without '='")
            rhs, index = parse_net(tokens, index + 1)
            if tokens[index] != ";":
                raise ValueError(f"assign to {lhs} is not a single net")
            if lhs is not None:
                aliases[lhs] = rhs
            index += 1
        else:
            cell = token
            name = name_of(tokens[index + 1])
            if tokens[index + 2] != "(":
                raise ValueError(f"unparsed statement at '{cell} {name}'")
            index += 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ".":
                    raise ValueError(f"instance {name} has a connection by order")
                pin = tokens[index + 1]
                net, index = parse_net(tokens, index + 3)
                if tokens[index] != ")":
                    raise ValueError(f"instance {name} pin {pin} is not closed")
                index += 1
                if net is not None:
                    pins[pin] = net
            if tokens[index + 1] != ";":
                raise ValueError(f"instance {name} is not closed")
            instances[name] = (cell, pins)
            index += 2
    return instances, aliases


def trace(instances, aliases):
    """Follow each scan_in through SI pins, buffers and inverters to scan_out."""
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("SI", "A"):
                loads.setdefault(net, []).append((name, pin))
    for lhs, rhs in aliases.items():
        loads.setdefault(rhs, []).append((lhs, "port"))

    def next_stage(net):
        """Reach the next SI pin or scan_out port from a net, counting inversions."""
        found = []
        frontier = [(net, 0)]
        for _ in range(16):
            following = []
            for current, inversions in frontier:
                # A port buffer's output net is the scan_out port itself
                if current != net and current.startswith("scan_out["):
                    found.append((current, inversions))
                    continue
                for name, pin in loads.get(current, []):
                    if pin == "port":
                        if name.startswith("scan_out["):
                            found.append((name, inversions))
                        else:
                            following.append((name, inversions))
                        continue
                    cell, pins = instances[name]
                    if pin == "SI" and SCAN_FLOP.match(cell):
                        found.append((name, inversions))
                    elif pin == "A" and BUFFER.match(cell) and "Y" in pins:
                        following.append((pins["Y"], inversions))
                    elif pin == "A" and INVERTER.match(cell) and "Y" in pins:
                        following.append((pins["Y"], inversions + 1))
            if not following:
                break
            frontier = following
        return found

    chains = []
    for chain in range(CHAINS):
        order = []
        inversions = 0
        net = f"scan_in[{chain}]"
        while True:
            found = next_stage(net)
            if len(found) != 1:
                targets = ", ".join(name for name, _ in found) or "nothing"
                fail(f"chain {chain}: after {len(order)} flops the net {net} reaches {targets}")
            name, count = found[0]
            inversions += count
            if name.startswith("scan_out["):
                if name != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends at {name}")
                break
            if name in order:
                fail(f"chain {chain} loops back to {name}")
            order.append(name)
            inversions += 1
            net = instances[name][1].get("QN")
            if net is None:
                fail(f"chain {chain}: {name} has no QN net")
        chains.append((order, inversions % 2))
        print(f"scan_chains: chain {chain}: {len(order)} flops, {'inverting' if inversions % 2 else 'not inverting'}")
    return chains


def read_record(path):
    """A record lists one chain a line: the chain index, then its flops from scan_in to scan_out."""
    record = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if not fields[0].isdigit():
                fail(f"{path}:{number}: unparsed line")
            record[int(fields[0])] = fields[1:]
    return record


def spoil(path, instances, chains, output):
    """Copy the netlist with the SI nets of two flops of chain 0 exchanged."""
    order = chains[0][0]
    first, second = order[len(order) // 4], order[3 * len(order) // 4]
    first_net, second_net = instances[first][1]["SI"], instances[second][1]["SI"]
    with open(path) as handle:
        text = handle.read()
    done = 0
    for name, old, new in ((first, first_net, second_net), (second, second_net, first_net)):
        pattern = re.compile(r"(\s" + re.escape("\\" + name) + r"\s+\((?:[^;]*?))\.SI\(\s*" + re.escape(verilog_net(old)) + r"\s*\)")
        text, count = pattern.subn(lambda match: match.group(1) + ".SI(" + verilog_net(new) + ")", text, count=1)
        done += count
    if done != 2:
        fail("could not swap the SI nets in the copy")
    with open(output, "w") as handle:
        handle.write(text)
    print(f"scan_chains: wrote {output} with the SI nets of {first} and {second} exchanged")


def verilog_net(net):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net):
        return net
    return "\\" + net + " "


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--record", help="chain order to compare against")
    parser.add_argument("--write-record", help="write the traced order here")
    parser.add_argument("--bench-data", help="write chain lengths and polarities for the shift bench here")
    parser.add_argument("--spoil", help="write a copy with two flops of chain 0 swapped here")
    args = parser.parse_args()

    print(f"scan_chains: reading {args.netlist}")
    try:
        instances, aliases = read_netlist(args.netlist)
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read {args.netlist}: {error}")
    scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}
    other_flops = sorted(name for name, (cell, _) in instances.items() if OTHER_FLOP.match(cell))
    print(f"scan_chains: {len(instances)} instances, {len(scan_flops)} scan flops")
    chains = trace(instances, aliases)

    if args.spoil:
        spoil(args.netlist, instances, chains, args.spoil)
        return

    misses = []
    if other_flops:
        misses.append(f"{len(other_flops)} flops without scan, such as {other_flops[0]}")
    chained = [name for order, _ in chains for name in order]
    missing = scan_flops - set(chained)
    if missing:
        misses.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    if len(chained) != len(set(chained)):
        misses.append("a flop lies on two chains")
    lengths = [len(order) for order, _ in chains]
    if max(lengths) - min(lengths) > 1:
        misses.append(f"chains of {min(lengths)} to {max(lengths)} flops are not balanced within one")
    if args.record:
        record = read_record(args.record)
        for chain, (order, _) in enumerate(chains):
            if record.get(chain) != order:
                expected = record.get(chain, [])
                position = next((i for i, (a, b) in enumerate(zip(order, expected)) if a != b), min(len(order), len(expected)))
                misses.append(f"chain {chain} differs from {args.record} at flop {position}")
        print(f"scan_chains: compared with the record {args.record}")

    if args.write_record:
        with open(args.write_record, "w") as handle:
            handle.write(f"# scan chains traced from {args.netlist}\n")
            for chain, (order, _) in enumerate(chains):
                handle.write(f"{chain} {' '.join(order)}\n")
    if args.bench_data:
        with open(args.bench_data, "w") as handle:
            for order, polarity in chains:
                handle.write(f"{polarity:01x}{len(order):07x}\n")

    for miss in misses:
        print(f"scan_chains: MISS: {miss}")
    print(f"scan_chains: {len(chained)} flops in {CHAINS} chains of {min(lengths)} to {max(lengths)}")
    if misses:
        fail(f"{len(misses)} misses")
    print("scan_chains: PASS")


if __name__ == "__main__":
    main()
