#!/usr/bin/env python3
# ============================================================================
# grade_paths.py : worst setup paths by unit, depth, wire and threshold
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

CELL_LINE = re.compile(r"^\s*(\d+)?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
CLOCK_PINS = ("CLK", "clk", "wclk", "rclk")
VT = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}


def vt_of(master):
    for suffix, name in VT.items():
        if master.endswith(suffix):
            return name
    return "macro"


def unit_of(name):
    name = name.replace("\\", "")
    if "/" not in name and "." not in name and "$" not in name:
        return "(ports)"
    head = name.split(".")[0]
    if head.startswith("g_lane["):
        parts = name.split(".")
        return ".".join(parts[:3]) if len(parts) > 3 and parts[2].startswith("u_") else ".".join(parts[:2])
    if head.startswith("u_xmac_array"):
        return "u_xmac_array"
    return re.sub(r"\[\d+\]", "[*]", head)


def parse(lines):
    paths = []
    path = None
    for line in lines:
        if line.startswith("Startpoint:"):
            path = {"start": line.split()[1], "cells": [], "wire": 0.0, "launch": None,
                    "capture": None, "slack": None, "in_data": False, "group": ""}
            paths.append(path)
            continue
        if path is None:
            continue
        if line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
        elif line.startswith("Path Group:"):
            path["group"] = line.split(":", 1)[1].strip()
        elif "slack (" in line:
            path["slack"] = float(line.split()[0])
            path = None
            continue
        elif "data arrival time" in line and path.get("arrival") is None:
            path["arrival"] = float(line.split()[0])
        elif "clock network delay" in line:
            path["capture"] = float(line.split()[0])
        match = CELL_LINE.match(line)
        if not match:
            continue
        if path.get("arrival") is not None:
            pin = match.group(5)
            if pin.rsplit("/", 1)[0] == path["end"].replace("\\", "") and pin.rsplit("/", 1)[-1] in CLOCK_PINS:
                path["capture_edge"] = float(match.group(3))
            continue
        _, incr, time, _, pin, master = match.groups()
        incr, time = float(incr), float(time)
        pin_name = pin.rsplit("/", 1)[-1]
        instance = pin.rsplit("/", 1)[0]
        if not path["in_data"]:
            if instance == path["start"].replace("\\", "") and pin_name in CLOCK_PINS:
                path["launch"] = time
                path["in_data"] = True
            elif "/" not in pin and pin == path["start"].replace("\\", ""):
                path["launch"] = 0.0
                path["in_data"] = True
            continue
        if match.group(1) is not None or pin_name in ("Y", "QN", "Q", "CON", "SN", "GCLK") or pin_name.startswith("dout"):
            path["cells"].append((instance, master, incr))
        else:
            path["wire"] += incr
    return [p for p in paths if p.get("slack") is not None]


def period_of(path, period):
    # The capture edge of a path within one clock is one period after launch.
    return period if path["group"] == "clk" else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--top", type=int, default=3)
    options = parser.parse_args()

    with open(options.report) as handle:
        paths = parse(handle.read().splitlines())
    if not paths:
        sys.exit(f"grade_paths: no path in {options.report}")

    by_unit = defaultdict(list)
    for path in paths:
        by_unit[unit_of(path["end"])].append(path)

    print(f"{len(paths)} paths, clock period {options.period:.0f} ps")
    print(f"{'unit':34} {'ends':>5} {'worst':>7} {'depth':>5} {'bufs':>4} {'cells':>6} {'wire':>5} "
          f"{'SLVT':>4} {'LVT':>4} {'RVT':>4} {'skew':>6}  endpoint")
    for unit, unit_paths in sorted(by_unit.items(), key=lambda item: min(p["slack"] for p in item[1])):
        unit_paths.sort(key=lambda p: p["slack"])
        failing = sum(1 for p in unit_paths if p["slack"] < 0)
        for rank, path in enumerate(unit_paths[: options.top]):
            cells = path["cells"]
            buffers = sum(1 for _, master, _ in cells if master.startswith(("BUF", "INV", "HB")))
            vts = defaultdict(int)
            for _, master, _ in cells:
                vts[vt_of(master)] += 1
            cell_delay = sum(incr for _, _, incr in cells)
            skew = ""
            if path["launch"] is not None and path.get("capture_edge") is not None:
                skew = f"{path['launch'] - (path['capture_edge'] - period_of(path, options.period)):+.1f}"
            label = unit if rank == 0 else ""
            ends = str(failing) if rank == 0 else ""
            print(f"{label:34} {ends:>5} {path['slack']:7.1f} {len(cells):5d} {buffers:4d} {cell_delay:6.1f} "
                  f"{path['wire']:5.1f} {vts['SLVT']:4d} {vts['LVT']:4d} {vts['RVT']:4d} {skew:>6}  "
                  f"{path['end'].replace(chr(92), '')}")


if __name__ == "__main__":
    main()
