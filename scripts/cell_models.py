#!/usr/bin/env python3
# ============================================================================
# cell_models.py : simulation models of the kit cells from Liberty
# ============================================================================

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

from netlist import Netlist

LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
LIBERTY_VTS = ["LVT", "RVT", "SLVT"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--model", action="append", default=[], help="hand-written model, such as the clock gate")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)

    # Typical views
    libraries = []
    for group in LIBERTY_GROUPS:
        for vt in LIBERTY_VTS:
            found = sorted(glob.glob(os.path.join(arguments.liberty_dir, f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")))
            if not found:
                print(f"FAIL cell_models: no TT Liberty of {group} {vt} in {arguments.liberty_dir}")
                return 1
            target = os.path.join(arguments.out, os.path.basename(found[0]).removesuffix(".gz"))
            opener = gzip.open if found[0].endswith(".gz") else open
            with opener(found[0], "rt") as source, open(target, "w") as copy:
                copy.write(source.read())
            libraries.append(target)

    # Functional models
    # Cells without a function (the clock gates and physical cells) are
    # skipped here and must come from a hand-written model or be empty.
    models = os.path.join(arguments.out, "cells.v")
    command = f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {models}"
    result = subprocess.run(["yosys", "-q", "-p", command], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        print(f"FAIL cell_models: yosys exited {result.returncode}: {result.stderr.strip()[:400]}")
        return 1

    defined = set()
    for path in [models] + arguments.model:
        with open(path) as handle:
            defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))

    # Physical cells
    netlist = Netlist(arguments.netlist)
    if netlist.unparsed:
        print(f"FAIL cell_models: {len(netlist.unparsed)} netlist statements unparsed, first: {netlist.unparsed[0]}")
        return 1
    connected = {netlist.masters[instance] for instance, pins in netlist.pins.items() if pins}
    empty = []
    missing = []
    for master in netlist.used_masters():
        if master in defined:
            continue
        if master in connected:
            missing.append(master)
        else:
            empty.append(master)
    with open(os.path.join(arguments.out, "physical.v"), "w") as handle:
        for master in empty:
            handle.write(f"module {master} ();\nendmodule\n")
    if missing:
        print(f"FAIL cell_models: no model of {', '.join(missing)}")
        return 1
    print(f"PASS cell_models: {len(defined)} models, {len(empty)} empty physical cells ({', '.join(empty)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
