#!/usr/bin/env python3
# ============================================================================
# grade_design.py : design file of a speed grade
# ============================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS")
    parser.add_argument("--sdc", action="append", default=[])
    parser.add_argument("--plusargs", help="JSON list of the bench runs, in place of the source's")
    options = parser.parse_args()

    with open(options.source) as handle:
        design = json.load(handle)

    periods = {}
    for entry in options.clock:
        port, _, period = entry.partition("=")
        periods[port] = float(period)
    for clock in design["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = periods.pop(clock["port"])
            clock["target_ns"] = clock["period_ns"]
    if periods:
        sys.exit(f"grade_design: no such clock: {sorted(periods)}")

    if options.sdc:
        design["flow"]["sdc"] = options.sdc
    design["defines"] = sorted(set(design.get("defines", []) + options.define))
    # A patched copy names its own vectors with +cases on every run, which
    # the new runs keep.
    if options.plusargs:
        with open(options.plusargs) as handle:
            runs = json.load(handle)
        cases = [word for word in design["bench"]["plusargs"][0].split() if word.startswith("+cases=")]
        design["bench"]["plusargs"] = [" ".join([run] + cases) for run in runs]
    with open(options.target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"grade_design: {options.target} with defines {design['defines']}")


if __name__ == "__main__":
    main()
