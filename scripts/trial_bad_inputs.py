#!/usr/bin/env python3
# ============================================================================
# trial_bad_inputs.py : integration trial run on broken view copies
# ============================================================================

"""Run the integration trial on copies of the views, each broken in one way.

Every copy links to the views that it leaves alone and holds its own
broken file. A case passes when the trial fails with the check that the
case is meant to trip.
"""

import argparse
import os
import re
import subprocess
import sys

VIEWS = [
    "xeng.lef", "xeng.v", "xeng_pins.tcl", "xeng_clocks.tsv", "xeng_resets.sdc",
    "xeng_func_SS.lib", "xeng_func_FF.lib", "xeng_shift_SS.lib", "xeng_shift_FF.lib",
    "sdc/func.sdc", "sdc/shift.sdc",
]


def read(path):
    with open(path) as source:
        return source.read()


def lef_pin(text, name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    if not match:
        sys.exit(f"no pin {name} in the abstract")
    return match


def buried_pins(text):
    """Close M1 to M7 over the whole block, pins included."""
    width, height = re.search(r"SIZE (\S+) BY (\S+) ;", text).groups()
    layers = "".join(f"    LAYER M{n} ;\n     RECT  0 0 {width} {height} ;\n" for n in range(1, 8))
    broken, count = re.subn(r"^  OBS\n.*?^  END\n", f"  OBS\n{layers}  END\n", text, flags=re.M | re.S)
    if count != 1:
        sys.exit("no obstruction section in the abstract")
    return broken


def renamed_pin(text):
    pin = lef_pin(text, "st3_valid")
    return text[:pin.start()] + pin.group(0).replace("st3_valid", "st3_vld") + text[pin.end():]


def moved_pin(text):
    """Move st0_data[0] two M5 tracks west."""
    pin = lef_pin(text, "st0_data[0]")
    x0, y0, x1, y1 = map(float, re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin.group(0)).groups())
    moved = re.sub(r"RECT\s+\S+ \S+ \S+ \S+ ;", f"RECT  {x0 - 0.096:.3f} {y0:g} {x1 - 0.096:.3f} {y1:g} ;", pin.group(0))
    return text[:pin.start()] + moved + text[pin.end():]


def swapped_pins(text):
    """Swap the order of st0_valid and st0_ready."""
    first = lef_pin(text, "st0_valid")
    second = lef_pin(text, "st0_ready")
    (a, b) = sorted([first, second], key=lambda match: match.start())
    return text[:a.start()] + b.group(0) + text[a.end():b.start()] + a.group(0) + text[b.end():]


def pin_file_order(text):
    """Swap the lines of st0_data[0] and st0_data[1], places unchanged."""
    lines = text.split("\n")
    first = next(index for index, line in enumerate(lines) if "{st0_data[0]}" in line)
    second = next(index for index, line in enumerate(lines) if "{st0_data[1]}" in line)
    lines[first], lines[second] = lines[second], lines[first]
    return "\n".join(lines)


def unknown_cell(text):
    """Give the first inverter a master that no library holds."""
    broken, count = re.subn(r"^(\s*)INVx1_ASAP7_75t_R ", r"\1INVx1_ASAP7_75t_Q ", text, count=1, flags=re.M)
    if count == 0:
        sys.exit("no INVx1_ASAP7_75t_R in the netlist")
    return broken


def liberty_arc(text, pin, kind, change):
    """Apply change to the text of the first timing group of this kind on the pin."""
    start = text.index(f'pin("{pin}")')
    end = text.find("\n    pin(", start + 1)
    group = text[start:end]
    at = group.index(f"timing_type : {kind};")
    head = group.rindex("timing()", 0, at)
    depth = 0
    for index in range(head, len(group)):
        depth += {"{": 1, "}": -1}.get(group[index], 0)
        if depth == 0 and group[index] == "}":
            break
    return text[:start] + group[:head] + change(group[head:index + 1]) + group[index + 1:] + text[end:]


def slow_arc(text):
    """Add 200 ps to the setup of dump_ready, past its 95 ps of slack at SS."""
    def later(group):
        return re.sub(r'values\(([^;]*)\);', lambda match: "values(" + re.sub(
            r"-?\d+\.?\d*", lambda number: f"{float(number.group(0)) + 200:.2f}", match.group(1)) + ");", group)
    return liberty_arc(text, "dump_ready", "setup_rising", later)


def missing_arc(text):
    """Drop the hold arc of st0_valid."""
    return liberty_arc(text, "st0_valid", "hold_rising", lambda group: "")


def reset_latency(text):
    """Take 300 ps of clock latency off the arc from rst_n to clk, as the models of release 1.2 did."""
    def earlier(group):
        if 'related_pin : "clk"' not in group:
            raise ValueError("the first setup arc of rst_n is not to clk")
        return re.sub(r'values\(([^;]*)\);', lambda match: "values(" + re.sub(
            r"-?\d+\.?\d*", lambda number: f"{float(number.group(0)) - 300:.2f}", match.group(1)) + ");", group)
    return liberty_arc(text, "rst_n", "setup_rising", earlier)


def stale_sdc(text):
    broken, count = re.subn(r"get_ports \{st\*_ready\}", "get_ports {st*_rdy}", text)
    if count == 0:
        sys.exit("no station ready ports in the functional constraints")
    return broken


def sourcing_sdc(text):
    lines = text.split("\n")
    at = next((index for index, line in enumerate(lines) if line.startswith("create_clock")), None)
    if at is None:
        sys.exit("no clock in the functional constraints")
    lines.insert(at, "source /opt/signoff/sdc.tcl")
    return "\n".join(lines)


CASES = [
    ("buried_pins",    "xeng.lef",          buried_pins,    r"^FAIL trial_pin_access:"),
    ("renamed_pin",    "xeng.lef",          renamed_pin,    r"^FAIL trial_port_order_xeng_lef:"),
    ("moved_pin",      "xeng.lef",          moved_pin,      r"^FAIL trial_pin_projection:"),
    ("swapped_pins",   "xeng.lef",          swapped_pins,   r"^FAIL trial_port_order_xeng_lef:"),
    ("pin_file_order", "xeng_pins.tcl",     pin_file_order, r"^FAIL trial_pin_order_south:"),
    ("unknown_cell",   "xeng.v",            unknown_cell,   r"^FAIL trial_netlist_instance:"),
    ("slow_arc",       "xeng_func_SS.lib",  slow_arc,       r"^FAIL trial_dump_ready_func_SS:"),
    ("missing_arc",    "xeng_shift_FF.lib", missing_arc,    r"^FAIL trial_station_valid_shift_FF:"),
    ("reset_latency",  "xeng_func_FF.lib",  reset_latency,  r"^FAIL trial_reset_bound_func_FF:"),
    ("stale_sdc",      "sdc/func.sdc",      stale_sdc,      r"^FAIL trial_sdc_func:"),
    ("sourcing_sdc",   "sdc/func.sdc",      sourcing_sdc,   r"^FAIL trial_sdc_alone_func:"),
    ("no_clocks",      "xeng_clocks.tsv",   None,           r"^FAIL trial_timing_func_SS: TRIAL_CLOCKS"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder of the delivered views")
    parser.add_argument("out", help="folder for the broken copies and their runs")
    parser.add_argument("make_args", nargs="*", help="further arguments of make, such as LAYOUT_THREADS=4")
    arguments = parser.parse_args()

    failed = 0
    for name, view, breaker, expected in CASES:
        folder = os.path.join(arguments.out, name)
        os.makedirs(os.path.join(folder, "sdc"), exist_ok=True)
        for item in VIEWS:
            target = os.path.join(folder, item)
            if os.path.lexists(target):
                os.remove(target)
            if item == view:
                if breaker is not None:
                    with open(target, "w") as broken:
                        broken.write(breaker(read(os.path.join(arguments.views, item))))
                continue
            os.symlink(os.path.abspath(os.path.join(arguments.views, item)), target)

        log = os.path.join(folder, "trial.log")
        with open(log, "w") as output:
            status = subprocess.run(["make", "--no-print-directory", "handoff-trial", f"HANDOFF_DIR={folder}",
                                     *arguments.make_args], stdout=output, stderr=subprocess.STDOUT).returncode
        lines = read(log).splitlines()
        hits = [line for line in lines if re.match(expected, line)]
        if status != 0 and hits:
            print(f"PASS bad_{name}: {hits[0]}")
        else:
            failed += 1
            print(f"FAIL bad_{name}: make exit status {status}, no line like '{expected}' in {log}")
    print(f"trial bad inputs: {len(CASES) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
