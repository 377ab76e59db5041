#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : new registers' logic cones for a functional ECO
# ============================================================================

import argparse
import re
import sys

from netlist import Netlist

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
MACRO = re.compile(r"^fake")
CLOCK_PINS = {"CLK"}


class Design:
    """A netlist with the driver of every net."""

    def __init__(self, path):
        self.netlist = Netlist(path)
        if self.netlist.unparsed:
            raise ValueError(f"{path}: unparsed statements, first: {self.netlist.unparsed[0]}")
        self.driver = {}
        for instance, pins in self.netlist.pins.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (instance, pin)

    def master(self, instance):
        return self.netlist.masters[instance]

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def driver_of(self, net):
        net = self.resolve(net)
        if net in self.driver:
            return self.driver[net]
        for source, target in self.netlist.aliases.items():
            if target == net and source in self.driver:
                return self.driver[source]
        return None

    def is_state(self, instance):
        master = self.master(instance)
        return bool(SEQUENTIAL.match(master) or CLOCK_GATE.match(master) or MACRO.match(master))


class Patch:
    """Cells of the new design that the start design lacks, in the start's terms."""

    def __init__(self, new, start):
        self.new = new
        self.start = start
        self.registers = sorted(
            instance for instance in new.netlist.masters
            if new.is_state(instance) and instance not in start.netlist.masters)
        self.cells = {}
        self.nets = {}
        self.connections = []
        self.faults = []

    def internal_net(self, instance, pin):
        key = (instance, pin)
        if key not in self.nets:
            self.nets[key] = f"eco1_net_{len(self.nets)}"
        return self.nets[key]

    # Each input is followed back through buffers, and through inverters
    # where they lead to a signal that the start design already has.
    def source(self, net, clock=False):
        parity = 0
        chain = []
        while True:
            driver = self.new.driver_of(net)
            if driver is None:
                port = self.new.resolve(net)
                if re.sub(r"\[\d+\]$", "", port) not in self.start_ports:
                    self.faults.append(f"net {net} has no driver and is no port of the start design")
                return ("port", port, "-", parity)
            instance, pin = driver
            master = self.new.master(instance)
            if BUFFER.match(master) or (INVERTER.match(master) and not clock):
                chain.append((instance, pin))
                parity ^= 1 if INVERTER.match(master) else 0
                net = self.new.netlist.pins[instance]["A"]
                continue
            if self.new.is_state(instance):
                if instance in self.registers:
                    return ("internal", self.internal_net(instance, pin), "-", parity)
                if instance not in self.start.netlist.masters:
                    self.faults.append(f"register {instance} is in neither design")
                return ("anchor", instance, pin, parity)
            return ("internal", self.collect(instance, pin), "-", parity)

    def collect(self, instance, pin):
        net = self.internal_net(instance, pin)
        if instance in self.cells:
            return net
        self.cells[instance] = self.new.master(instance)
        for input_pin, input_net in sorted(self.new.netlist.pins[instance].items()):
            if input_pin in OUTPUT_PINS:
                continue
            self.connect(instance, input_pin, input_net)
        return net

    def connect(self, instance, pin, net):
        clock = pin in CLOCK_PINS
        kind, name, source_pin, parity = self.source(net, clock)
        if kind == "internal" and parity:
            name = self.inverter(name)
            parity = 0
        if clock and kind != "internal":
            kind = "clock"
        self.connections.append((instance, pin, kind, name, source_pin, parity))

    def inverter(self, net):
        instance = f"eco1_inv_{net}"
        if instance not in self.cells:
            self.cells[instance] = "INVx1_ASAP7_75t_L"
            self.connections.append((instance, "A", "internal", net, "-", 0))
        return self.internal_net(instance, "Y")

    def build(self, start_ports):
        self.start_ports = start_ports
        for register in self.registers:
            self.cells[register] = self.new.master(register)
            for pin, net in sorted(self.new.netlist.pins[register].items()):
                if pin in OUTPUT_PINS:
                    self.internal_net(register, pin)
                    continue
                self.connect(register, pin, net)

    # Registers of the start design whose next state reads a new register
    # through logic. Their inputs are spliced by the ECO script.
    def changed_registers(self):
        changed = set()
        frontier = [self.new.netlist.pins[r][p] for r in self.registers
                    for p in self.new.netlist.pins[r] if p in OUTPUT_PINS]
        seen = set()
        while frontier:
            net = self.new.resolve(frontier.pop())
            if net in seen:
                continue
            seen.add(net)
            aliases = [net] + [s for s, t in self.new.netlist.aliases.items() if t == net]
            for alias in aliases:
                for instance, pin in self.new.netlist.net_pins.get(alias, []):
                    if pin in OUTPUT_PINS:
                        continue
                    if self.new.is_state(instance):
                        if instance not in self.registers:
                            changed.add(instance)
                        continue
                    for out_pin, out_net in self.new.netlist.pins[instance].items():
                        if out_pin in OUTPUT_PINS:
                            frontier.append(out_net)
        return sorted(changed)


def ports(path):
    with open(path) as handle:
        text = handle.read()
    names = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        for name in match.group(3).split(","):
            names.add(name.strip().lstrip("\\"))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("new", help="netlist synthesized from the changed RTL")
    parser.add_argument("start", help="netlist of the start database")
    parser.add_argument("out", help="patch list for the ECO script")
    arguments = parser.parse_args()

    new = Design(arguments.new)
    start = Design(arguments.start)
    patch = Patch(new, start)
    patch.build(ports(arguments.start))
    changed = patch.changed_registers()

    if patch.faults:
        for fault in patch.faults:
            print(f"FAIL eco_cones: {fault}")
        return 1

    with open(arguments.out, "w") as handle:
        handle.write("# generated by scripts/eco_cones.py; do not edit\n")
        for instance in patch.registers:
            handle.write(f"register\t{instance}\t{patch.cells[instance]}\n")
        logic = sorted(name for name in patch.cells if name not in patch.registers)
        for instance in logic:
            handle.write(f"cell\t{instance}\t{patch.cells[instance]}\n")
        for (instance, pin), net in sorted(patch.nets.items(), key=lambda item: item[1]):
            if instance in patch.cells:
                handle.write(f"drive\t{instance}\t{pin}\t{net}\n")
        for instance, pin, kind, name, source_pin, parity in patch.connections:
            handle.write(f"input\t{instance}\t{pin}\t{kind}\t{name}\t{source_pin}\t{parity}\n")
        for register in changed:
            handle.write(f"changed\t{register}\n")

    registers = len(patch.registers)
    print(f"eco_cones: {registers} new registers and clock gates, "
          f"{len(patch.cells) - registers} logic cells, {len(changed)} changed registers")
    for register in changed:
        print(f"eco_cones: changed {register}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
