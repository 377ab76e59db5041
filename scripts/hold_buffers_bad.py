#!/usr/bin/env python3
# ============================================================================
# hold_buffers_bad.py : broken copy of a DEF for the hold-buffer check
# ============================================================================

"""Add hold buffers on the station input registers of a DEF.

The copy gains COUNT buffers named as the hold repair names them, each on a
net of its own to the D pin of a station port register, so that the check
must fail on the station input limit alone.
"""

import argparse
import itertools
import re
import sys

STATION_FLOP = re.compile(r"^\s*- (g_station\\?\[\d\\?\]\.u_port\S*) (DFF\S*|SDF\S*) ")
BUFFER_MASTER = "BUFx2_ASAP7_75t_R"
FIRST_INDEX = 900000


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("out_file")
    parser.add_argument("count", type=int)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        lines = handle.readlines()
    flops = [match.group(1) for match in map(STATION_FLOP.match, lines) if match]
    if not flops:
        sys.exit(f"{args.def_file}: no station port register")

    buffers = [f"hold{FIRST_INDEX + index}" for index in range(args.count)]
    components = [f"    - {name} {BUFFER_MASTER} + PLACED ( 0 0 ) N ;\n" for name in buffers]
    nets = [f"    - {name}_out ( {name} Y ) ( {flop} D ) ;\n"
            for name, flop in zip(buffers, itertools.cycle(flops))]

    out = []
    for line in lines:
        if line.startswith("COMPONENTS "):
            total = int(line.split()[1]) + args.count
            out.append(f"COMPONENTS {total} ;\n")
        elif line.startswith("END COMPONENTS"):
            out.extend(components)
            out.append(line)
        elif line.startswith("NETS "):
            total = int(line.split()[1]) + args.count
            out.append(f"NETS {total} ;\n")
        elif line.startswith("END NETS"):
            out.extend(nets)
            out.append(line)
        else:
            out.append(line)
    with open(args.out_file, "w") as handle:
        handle.writelines(out)
    print(f"{args.out_file}: {args.count} hold buffers added on {len(flops)} station port registers")


if __name__ == "__main__":
    main()
