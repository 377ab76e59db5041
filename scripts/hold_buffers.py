#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py : hold buffers of a layout by the pins they feed
# ============================================================================

"""Count the hold buffers of a routed DEF and sort them by their chain's end.

A hold buffer is a cell whose name the timing repair gave it (hold<N>). Each
buffer is followed through the hold buffers, and the other buffers and
inverters, after it to the pins that its chain ends on. A buffer counts as a scan-in buffer when every end is a scan
flop's SI pin, as a data buffer when every end is a flop's D pin, as an SRAM
buffer when every end is a macro pin, and as other logic otherwise.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

HOLD_NAME = re.compile(r"^hold\d+$")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
SRAM_MASTERS = ("fakeram_", "fakeregfile_")
FLOP_MASTERS = ("SDF", "DFF")
UNIT_NAME = re.compile(r"^((?:g_\w+\\?\[\d\\?\]\.)?u_\w+)")
STATION_UNIT = "g_station[*].u_port"


def read_def(path):
    masters = {}
    loads = defaultdict(list)
    drivers = {}
    section = None
    net_text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    masters[match.group(1)] = match.group(2)
            elif section == "nets":
                if re.match(r"\s*- ", line):
                    net_text = [line]
                elif net_text:
                    net_text.append(line)
                if net_text and (";" in line or "+ ROUTED" in line or "+ USE" in line):
                    text = "".join(net_text)
                    net_text = []
                    name = text.split()[1]
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text.split("+", 1)[0]):
                        if inst == "PIN":
                            loads[name].append(("PIN", pin))
                        elif pin in ("Y", "QN", "Q", "GCLK"):
                            drivers[inst] = name
                        else:
                            loads[name].append((inst, pin))
    if not masters:
        sys.exit(f"{path}: no COMPONENTS section")
    if not loads:
        sys.exit(f"{path}: no NETS section")
    return masters, loads, drivers


def end_class(master, pin):
    if master.startswith(SRAM_MASTERS):
        return "sram"
    if master.startswith(FLOP_MASTERS) and pin == "SI":
        return "scan_in"
    if master.startswith(FLOP_MASTERS) and pin == "D":
        return "data"
    return "other"


def classify(masters, loads, drivers):
    holds = [name for name in masters if HOLD_NAME.match(name)]
    ends = {}

    def chain_ends(inst, depth=0):
        if inst in ends:
            return ends[inst]
        if depth > 64 or inst not in drivers:
            sys.exit(f"hold buffer {inst} drives no net or lies on a loop")
        found = set()
        for load, pin in loads[drivers[inst]]:
            if load != "PIN" and (HOLD_NAME.match(load) or PASS_THROUGH.match(masters.get(load, ""))):
                found |= chain_ends(load, depth + 1)
            else:
                found.add((load, pin))
        ends[inst] = found
        return found

    classes = Counter()
    units = Counter()
    for inst in holds:
        found = chain_ends(inst)
        kinds = {end_class(masters.get(load, ""), pin) for load, pin in found}
        kind = kinds.pop() if len(kinds) == 1 else "other"
        classes[kind] += 1
        for load, pin in found:
            match = UNIT_NAME.match(load)
            unit = re.sub(r"\\?\[\d\\?\]", "[*]", match.group(1)) if match else "top"
            units[(kind, unit)] += 1 / len(found)
    return holds, classes, units


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--max-total", type=int, required=True)
    parser.add_argument("--max-scan-in", type=int, required=True)
    parser.add_argument("--max-station-inputs", type=int, required=True)
    args = parser.parse_args()

    masters, loads, drivers = read_def(args.def_file)
    holds, classes, units = classify(masters, loads, drivers)

    print(f"hold buffers of {args.def_file}")
    print(f"{'chain ends on':<14} {'buffers':>8}")
    for kind in ("scan_in", "data", "sram", "other"):
        print(f"{kind:<14} {classes[kind]:>8}")
    print(f"{'total':<14} {len(holds):>8}")
    print()
    print(f"{'chain ends on':<14} {'unit':<34} {'buffers':>8}")
    for (kind, unit), count in sorted(units.items(), key=lambda item: -item[1])[:20]:
        print(f"{kind:<14} {unit:<34} {count:>8.1f}")
    print()

    print(f"FIGURE hold_buffers {len(holds)}")
    print(f"FIGURE hold_buffers_scan_in {classes['scan_in']}")

    # A buffer whose chain also ends elsewhere counts by its share of ends.
    # Without a station register in the DEF the count would read zero.
    station_registers = 0
    for inst, master in masters.items():
        match = UNIT_NAME.match(inst)
        if match and master.startswith(FLOP_MASTERS):
            station_registers += re.sub(r"\\?\[\d\\?\]", "[*]", match.group(1)) == STATION_UNIT
    if station_registers == 0:
        sys.exit(f"{args.def_file}: no register of {STATION_UNIT}")
    station_inputs = units[("data", STATION_UNIT)]
    print(f"FIGURE hold_buffers_station_inputs {station_inputs:.1f}")
    failed = False
    if len(holds) > args.max_total:
        print(f"FAIL hold_buffers: {len(holds)} hold buffers, limit {args.max_total}")
        failed = True
    if classes["scan_in"] > args.max_scan_in:
        print(f"FAIL hold_buffers: {classes['scan_in']} end on scan-in pins, limit {args.max_scan_in}")
        failed = True
    if station_inputs > args.max_station_inputs:
        print(f"FAIL hold_buffers: {station_inputs:.1f} end on station input registers, "
              f"limit {args.max_station_inputs}")
        failed = True
    if not failed:
        print(f"PASS hold_buffers: {len(holds)} of at most {args.max_total}, "
              f"{classes['scan_in']} on scan-in pins of at most {args.max_scan_in}, "
              f"{station_inputs:.1f} on station input registers of at most {args.max_station_inputs}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
