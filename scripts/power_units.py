#!/usr/bin/env python3
# ============================================================================
# power_units.py : sign-off power by unit, class and clock gate
# ============================================================================

"""Break a sign-off power table down by unit, cell class and clock gate.

The per-instance table (instances.tsv) gives the power. The netlist gives
the clock path of every flop, which is followed back through buffers and
inverters to a clock gate's GCLK pin or to a clock port. The activity file
gives the static probability of each clock gate's enable.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist  # noqa: E402

CLASSES = ("sequential", "combinational", "clock tree", "hold buffers", "macros")
MACRO_MASTERS = ("fakeram_", "fakeregfile_")
MACRO_CLOCK_PINS = ("clk", "rclk", "wclk")
FLOP_MASTERS = ("DFF", "SDF")
GATE_MASTERS = ("ICG",)
REPEATER_MASTERS = ("BUF", "INV", "CKINV", "HB")
PHYSICAL_MASTERS = ("FILLER", "TAPCELL", "DECAP")
CLOCK_PORTS = ("clk", "ring_clk")
HOLD_NAME = re.compile(r"^hold\d+$")
UNIT_NAME = re.compile(r"^((?:g_\w+\[\d+\]\.)?u_\w+)\.")
ACTIVITY_LINE = re.compile(r'^set\s+"::so::activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}')


def unit_of(instance):
    match = UNIT_NAME.match(instance)
    return match.group(1) if match else "(top)"


def unit_group(unit):
    return re.sub(r"\[\d+\]", "[*]", unit)


def is_repeater(master):
    return master.startswith(REPEATER_MASTERS)


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        total_column = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            rows[fields[0]] = (fields[1], float(fields[total_column]))
    return rows


def read_activity(path):
    probability = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY_LINE.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                probability[name] = (float(match.group(2)), float(match.group(3)))
    return probability


# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------

def clock_network(netlist):
    """Return the clock-tree instances and, for every flop, its clock root."""
    drivers = {}
    for instance, pins in netlist.pins.items():
        master = netlist.masters[instance]
        if master.startswith(GATE_MASTERS) and "GCLK" in pins:
            drivers[pins["GCLK"]] = (instance, "gate")
        elif is_repeater(master) and "Y" in pins:
            drivers[pins["Y"]] = (instance, "repeater")

    def resolve(net):
        while net in netlist.aliases:
            net = netlist.aliases[net]
        return net

    tree = set()
    roots = {}
    for instance, pins in netlist.pins.items():
        master = netlist.masters[instance]
        if not master.startswith(FLOP_MASTERS) or "CLK" not in pins:
            continue
        net = pins["CLK"]
        path = []
        root = None
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                root = ("port", net) if net in CLOCK_PORTS else ("net", net)
                break
            name, kind = driver
            path.append(name)
            if kind == "gate":
                root = ("gate", name)
                break
            net = resolve(netlist.pins[name].get("A", ""))
        roots[instance] = root
        tree.update(path)

    # Clock gates and repeaters that feed only macro clock pins or other
    # clock cells are part of the tree too.
    for instance, pins in netlist.pins.items():
        master = netlist.masters[instance]
        if master.startswith(GATE_MASTERS):
            tree.add(instance)
            net = pins.get("CLK", "")
            while net in drivers and drivers[net][1] == "repeater":
                name = drivers[net][0]
                tree.add(name)
                net = resolve(netlist.pins[name].get("A", ""))
        elif master.startswith(MACRO_MASTERS):
            for pin in MACRO_CLOCK_PINS:
                net = pins.get(pin, "")
                while net in drivers and drivers[net][1] == "repeater":
                    name = drivers[net][0]
                    tree.add(name)
                    net = resolve(netlist.pins[name].get("A", ""))
    return tree, roots


def class_of(instance, master, tree):
    if master.startswith(MACRO_MASTERS):
        return "macros"
    if master.startswith(FLOP_MASTERS):
        return "sequential"
    if instance in tree or master.startswith(GATE_MASTERS):
        return "clock tree"
    if HOLD_NAME.match(instance):
        return "hold buffers"
    return "combinational"


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def table(title, header, rows, out):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    print(title, file=out)
    print("-" * len(title), file=out)
    for row in [header] + rows:
        cells = []
        for index, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[index]) if index == 0 else text.rjust(widths[index]))
        print("  ".join(cells).rstrip(), file=out)
    print(file=out)


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def microwatts(value):
    return f"{value * 1e6:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("instances", help="per-instance power table (instances.tsv)")
    parser.add_argument("netlist", help="netlist that the power run read")
    parser.add_argument("activity", help="activity file of the power run (activity.tcl)")
    parser.add_argument("--per-instance", action="store_true",
                        help="list units per instance instead of per generate group")
    parser.add_argument("--out", help="write the tables to this file")
    args = parser.parse_args()

    power = read_instances(args.instances)
    netlist = Netlist(args.netlist)
    activity = read_activity(args.activity)
    tree, roots = clock_network(netlist)
    out = open(args.out, "w") if args.out else sys.stdout

    missing = [name for name in netlist.masters if name not in power
               and not netlist.masters[name].startswith(PHYSICAL_MASTERS)]
    if missing:
        print(f"{len(missing)} netlist instances have no power row, for example {missing[0]}", file=sys.stderr)

    group = (lambda unit: unit) if args.per_instance else unit_group

    # Power by unit and class
    by_unit = defaultdict(lambda: defaultdict(float))
    flops = defaultdict(lambda: defaultdict(int))
    for instance, (master, watts) in power.items():
        if master.startswith(PHYSICAL_MASTERS):
            continue
        kind = class_of(instance, master, tree)
        unit = group(unit_of(instance))
        by_unit[unit][kind] += watts
        by_unit["total"][kind] += watts
        if kind == "sequential":
            root = roots.get(instance)
            gated = root is not None and root[0] == "gate"
            enabled = "$_SDFFE_" in instance or "$_DFFE_" in instance
            for key in (unit, "total"):
                flops[key]["all"] += 1
                flops[key]["gated"] += gated
                if not gated:
                    flops[key]["ungated enable"] += enabled
                    flops[key]["ungated enable w"] += watts if enabled else 0.0
                    flops[key]["ungated other"] += not enabled

    units = sorted((unit for unit in by_unit if unit != "total"),
                   key=lambda unit: -sum(by_unit[unit].values()))
    rows = []
    for unit in units + ["total"]:
        values = by_unit[unit]
        logic = sum(values[kind] for kind in CLASSES if kind != "macros")
        rows.append([unit] + [milliwatts(values[kind]) for kind in CLASSES] + [milliwatts(logic)])
    table("Power by unit and class (mW)", ["unit", *CLASSES, "logic"], rows, out)

    rows = []
    for unit in units + ["total"]:
        count = flops[unit]
        if not count["all"]:
            continue
        share = 100.0 * count["gated"] / count["all"]
        rows.append([unit, count["all"], count["gated"], f"{share:.1f}",
                     count["ungated enable"], milliwatts(count["ungated enable w"]),
                     count["ungated other"]])
    table("Flops behind a clock gate",
          ["unit", "flops", "gated", "gated %", "ungated enable", "their mW", "ungated other"], rows, out)

    # Clock roots that are neither a gate nor a port
    strays = defaultdict(int)
    for root in roots.values():
        if root is None or root[0] == "net":
            strays[root[1] if root else "(no root)"] += 1
    if strays:
        rows = [[net, count] for net, count in sorted(strays.items())]
        table("Flop clocks traced to neither a gate nor a port", ["net", "flops"], rows, out)

    # Clock gates
    driven = defaultdict(list)
    for flop, root in roots.items():
        if root is not None and root[0] == "gate":
            driven[root[1]].append(flop)
    rows = []
    for gate in sorted(name for name, master in netlist.masters.items() if master.startswith(GATE_MASTERS)):
        enable = activity.get(gate + ".ENA")
        duty = f"{enable[1]:.3f}" if enable else "n/a"
        flop_watts = sum(power[flop][1] for flop in driven[gate] if flop in power)
        gate_watts = power[gate][1] if gate in power else 0.0
        per_flop = microwatts(flop_watts / len(driven[gate])) if driven[gate] else "-"
        rows.append([gate, duty, len(driven[gate]), microwatts(flop_watts), per_flop, microwatts(gate_watts)])
    table("Clock gates", ["gate", "enable duty", "flops", "flops uW", "uW per flop", "gate uW"], rows, out)

    if out is not sys.stdout:
        out.close()


if __name__ == "__main__":
    main()
