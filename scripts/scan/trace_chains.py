#!/usr/bin/env python3
"""Trace each scan chain of a netlist from scan_out[i] back to scan_in[i] through its SI pins."""
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^(){}]*?)\s*\)")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def parse(path):
    """Return {net: (instance, cell, pin)} for the drivers and {instance: (cell, pins)}."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(r"\bmodule\s+dcmp\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        sys.exit(f"trace_chains: no module dcmp in {path}")
    drivers = {}
    instances = {}
    unparsed = 0
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|reg|assign)\b", statement):
            if statement.startswith("assign"):
                sys.exit(f"trace_chains: assignments are not traced: {statement[:80]}")
            continue
        if statement.startswith("(") or statement.startswith("dcmp"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            unparsed += 1
            continue
        cell, name, pins_text = match.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(pins_text)}
        name = net_name(name)
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                if net in drivers:
                    sys.exit(f"trace_chains: net {net} has two drivers")
                drivers[net] = (name, cell, pin)
    if unparsed:
        sys.exit(f"trace_chains: {unparsed} statements not parsed in {path}")
    return drivers, instances


def clock_root(net, drivers, instances, cache):
    """Follow a clock net through buffers, inverters and clock gates to its port."""
    start = net
    seen = []
    while net not in ("clk_core", "clk_lite"):
        if net in cache:
            net = cache[net]
            break
        seen.append(net)
        if net not in drivers or len(seen) > 64:
            net = "unknown"
            break
        name, cell, pin = drivers[net]
        if cell.startswith(("BUF", "HB", "INV", "CKINV")):
            net = instances[name][1]["A"]
        elif cell.startswith("ICG"):
            net = instances[name][1]["CLK"]
        else:
            net = "unknown"
            break
    for visited in seen:
        cache[visited] = net
    cache[start] = net
    return net


def trace(chain, drivers, instances, clock_cache, order=None):
    """Return (stages, inverters, domains) of chain, or raise ValueError; order gets the flops from scan_out on."""
    net = f"scan_out[{chain}]"
    stages = 0
    inverters = 0
    domains = set()
    visited = set()
    while net != f"scan_in[{chain}]":
        if net in visited:
            raise ValueError(f"loop at net {net}")
        visited.add(net)
        if re.fullmatch(r"scan_in\[\d+\]", net):
            raise ValueError(f"reaches {net} after {stages} stages")
        if net not in drivers:
            raise ValueError(f"net {net} has no driver after {stages} stages")
        name, cell, pin = drivers[net]
        pins = instances[name][1]
        if cell.startswith("SDFH") and pin == "QN":
            stages += 1
            if order is not None:
                order.append(name)
            domains.add(clock_root(pins["CLK"], drivers, instances, clock_cache))
            net = pins.get("SI", "")
        elif cell.startswith(("BUF", "HB")):
            net = pins["A"]
        elif cell.startswith(("INV", "CKINV")):
            inverters += 1
            net = pins["A"]
        else:
            raise ValueError(f"net {net} is driven by {cell} {name}, not a scan flop, buffer or inverter")
    return stages, inverters, domains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--hex", help="write {inversion, length} per chain for the bench")
    parser.add_argument("--order", help="write each chain's flops, scan_in first, one chain a line")
    args = parser.parse_args()

    drivers, instances = parse(args.netlist)
    flops = sum(1 for cell, _ in instances.values() if cell.startswith("SDFH"))
    clock_cache = {}
    words = []
    failed = 0
    total = 0
    chained = set()
    orders = []
    for chain in range(args.chains):
        order = []
        orders.append(order)
        try:
            stages, inverters, domains = trace(chain, drivers, instances, clock_cache, order)
        except ValueError as error:
            print(f"chain {chain:2d} FAIL {error}")
            failed += 1
            words.append(0)
            continue
        inversion = (stages + inverters) % 2
        domain = "+".join(sorted(domains))
        total += stages
        chained.update(order)
        print(f"chain {chain:2d} length {stages:5d} inverters {inverters} inversion {inversion} domain {domain}")
        if len(domains) != 1 or "unknown" in domains:
            print(f"chain {chain:2d} FAIL clock domains {domain}")
            failed += 1
        words.append(inversion << 16 | stages)
    print(f"chains: {total} stages on {args.chains} chains, {flops} scan flops in the netlist")
    if total != len(chained):
        print(f"FAIL {total - len(chained)} stages repeat a flop of another chain")
        failed += 1
    if len(chained) != flops:
        print(f"FAIL {flops - len(chained)} scan flops are on no chain")
        failed += 1
    if args.order:
        with open(args.order, "w") as out:
            for order in orders:
                out.write(" ".join(reversed(order)) + "\n")
    if args.hex:
        with open(args.hex, "w") as out:
            for word in words:
                out.write(f"{word:08x}\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
