#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : chain lengths and polarity traced in a netlist
# ============================================================================

import argparse
import re
import sys

from netlist import Netlist

CHAINS = 8
PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(CK)?INV")
SCAN_FLOP = re.compile(r"^SDF")
SEARCH_DEPTH = 64


def read_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] == "chain":
                continue
            if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
                raise ValueError(f"unparsed line in {path}: {line.rstrip()}")
            lengths[int(fields[0])] = int(fields[2])
    return lengths


def next_stage(netlist, net, port_net, depth=SEARCH_DEPTH):
    """Scan flops and chain ends reached from net through buffers and inverters."""
    found = []
    if net == port_net:
        found.append(("port", None, 0))
    for instance, pin in netlist.net_pins.get(net, []):
        master = netlist.masters[instance]
        if pin == "SI" and SCAN_FLOP.match(master):
            found.append(("flop", instance, 0))
        elif pin == "A" and depth > 0 and (PASS_THROUGH.match(master) or INVERTING.match(master)):
            output = netlist.pins[instance].get("Y")
            if output is None:
                continue
            inversion = 1 if INVERTING.match(master) else 0
            for kind, target, parity in next_stage(netlist, output, port_net, depth - 1):
                found.append((kind, target, parity ^ inversion))
    return found


def trace(netlist, chain):
    port_net = f"scan_out[{chain}]"
    for source, target in netlist.aliases.items():
        if target == f"scan_out[{chain}]":
            port_net = source
    net = f"scan_in[{chain}]"
    length = 0
    parity = 0
    seen = set()
    while True:
        stages = next_stage(netlist, net, port_net)
        flops = [stage for stage in stages if stage[0] == "flop"]
        ends = [stage for stage in stages if stage[0] == "port"]
        if ends and not flops:
            return length, parity ^ ends[0][2], None
        if len(flops) != 1:
            return length, parity, f"{len(flops)} scan inputs follow net {net}"
        _, flop, step_parity = flops[0]
        if flop in seen:
            return length, parity, f"loop at {flop}"
        seen.add(flop)
        output = "QN" if "QN" in netlist.pins[flop] else "Q"
        if output not in netlist.pins[flop]:
            return length, parity, f"{flop} has no output net"
        length += 1
        parity ^= step_parity ^ (1 if output == "QN" else 0)
        net = netlist.pins[flop][output]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("plusargs")
    arguments = parser.parse_args()

    failed = 0
    try:
        expected = read_report(arguments.report)
        netlist = Netlist(arguments.netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL scan_trace: {error}")
        return 1
    if netlist.unparsed:
        print(f"FAIL netlist_read: {len(netlist.unparsed)} statements unparsed, first: {netlist.unparsed[0]}")
        failed += 1

    lines = [f"+chains={CHAINS}"]
    for chain in range(CHAINS):
        length, parity, fault = trace(netlist, chain)
        if fault is None and chain not in expected:
            fault = "chain is missing from the chain report"
        elif fault is None and expected[chain] != length:
            fault = f"report gives {expected[chain]} flops, the netlist {length}"
        if fault:
            print(f"FAIL chain_trace {chain}: {fault}")
            failed += 1
        else:
            print(f"PASS chain_trace {chain}: {length} flops, {'inverting' if parity else 'not inverting'}")
        lines.append(f"+chain{chain}_length={length}")
        lines.append(f"+chain{chain}_invert={parity}")

    with open(arguments.plusargs, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
