#!/usr/bin/env python3
"""Scan chain lengths of a netlist"""

import re
import sys

BUFFER = re.compile(r"^sg13g2_(buf|dlygate|dlyb)")
INVERTER = re.compile(r"^sg13g2_inv_")
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq_")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
CHAINS = 8


def read_netlist(path):
    """Return {net: [(cell, instance, pin)]} of every A and SCD pin, and {instance: {pin: net}}."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module")) + 2:]
    loads = {}
    pins_of = {}
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout"):
            continue
        cell, instance = match.group(1), match.group(2)
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        pins_of[instance] = pins
        for pin, net in pins.items():
            if pin in ("A", "SCD"):
                loads.setdefault(net, []).append((cell, instance, pin))
    return loads, pins_of


def reached(net, loads, pins_of):
    """Scan inputs and scan ports behind a net, through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    while pending:
        net, parity = pending.pop()
        if net.startswith("scan_out["):
            found.append(("port", net, parity))
        for cell, instance, pin in loads.get(net, []):
            if pin == "SCD" and SCAN_FLOP.match(cell):
                found.append(("flop", instance, parity))
            elif pin == "A" and BUFFER.match(cell):
                pending.append((pins_of[instance]["X"], parity))
            elif pin == "A" and INVERTER.match(cell):
                pending.append((pins_of[instance]["Y"], parity ^ 1))
    return found


def trace(chain, loads, pins_of):
    """Follow scan_in[chain] to scan_out[chain]; return (flops, inverted) or raise."""
    net = f"scan_in[{chain}]"
    flops = 0
    parity = 0
    seen = set()
    while True:
        steps = reached(net, loads, pins_of)
        if len(steps) != 1:
            raise ValueError(f"chain {chain}: net {net} reaches {len(steps)} scan inputs or ports, not one")
        kind, target, step_parity = steps[0]
        parity ^= step_parity
        if kind == "port":
            if target != f"scan_out[{chain}]":
                raise ValueError(f"chain {chain} ends on {target}")
            return flops, parity
        if target in seen:
            raise ValueError(f"chain {chain}: {target} reached twice")
        seen.add(target)
        flops += 1
        net = pins_of[target]["Q"]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: chains.py NETLIST")
    loads, pins_of = read_netlist(sys.argv[1])
    total = 0
    for chain in range(CHAINS):
        try:
            flops, parity = trace(chain, loads, pins_of)
        except ValueError as error:
            sys.exit(f"chains: {error}")
        if flops == 0:
            sys.exit(f"chains: chain {chain} holds no flops")
        total += flops
        print(f"chain {chain} {flops} {parity}")
    # The spare flops stay off the chains.
    flops_in_netlist = sum(1 for name, pins in pins_of.items() if "SCD" in pins and not name.startswith("spare_"))
    if total != flops_in_netlist:
        sys.exit(f"chains: the chains hold {total} of {flops_in_netlist} scan flops")


if __name__ == "__main__":
    main()
