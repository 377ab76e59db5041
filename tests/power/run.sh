#!/usr/bin/env bash
# ===========================================================================
# run.sh : enable duty of register groups on the workload run
# ===========================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/power_probe}
threads=${THREADS:-4}
test_name=${TEST:-workload}

sources=()
while read -r file; do
  sources+=("$rtl/$(basename "$file")")
done < <(python3 -c "import json; print('\n'.join(json.load(open('$root/design.json'))['files']))")

mkdir -p "$work"
cd "$root"

# The testbench is compiled as it stands, and the probes reach the units
# through bind only.
verilator --cc --main --exe --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
  --x-initial unique --x-assign unique --output-groups "$threads" --output-split-cfuncs 1000 \
  --top-module xeng_tb -Mdir "$work/obj" -o bench \
  tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv \
  "${sources[@]}" tb/xeng_tb.sv \
  tests/power/enable_probe.sv tests/power/enable_binds.sv > "$work/build.log" 2>&1 || {
  tail -30 "$work/build.log"
  exit 1
}
# The testbench's own initial code is one very large function, which takes
# the compiler many minutes at any optimization level, so nothing is
# optimized.
make -s -C "$work/obj" -f Vxeng_tb.mk -j "$threads" OPT_FAST=-O0 OPT_GLOBAL=-O0 >> "$work/build.log" 2>&1 || {
  tail -30 "$work/build.log"
  exit 1
}

"$work/obj/bench" "+test=$test_name" > "$work/run.log" 2>&1 || {
  tail -30 "$work/run.log"
  exit 1
}

# Saving per group: flops x 0.85 uW x (1 - duty), less 0.7 uW for the gate
grep '^ENABLE ' "$work/run.log" | awk '
  {
    path = $2
    sub(/\.u_probe_.*$/, "", path)
    sub(/^xeng_tb\.dut\./, "", path)
    duty = $7 > 0 ? $9 / $7 : 0
    saving = $5 * 0.85 * (1 - duty) - 0.7
    printf "%-40s %-20s %6d %8.4f %9.1f\n", path, $3, $5, duty, saving
  }' | sort > "$work/duty.txt"

printf "%-40s %-20s %6s %8s %9s\n" unit group flops duty "saving uW"
cat "$work/duty.txt"
