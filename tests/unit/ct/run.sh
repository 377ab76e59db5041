#!/usr/bin/env bash
# ===========================================================================
# run.sh : build and run the corner-turn unit testbench
# ===========================================================================

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/ct}
seeds=${SEEDS:-8}
threads=${THREADS:-4}
export TMPDIR=${TMPDIR:-/tmp}

sources=(
  "$rtl/xeng_clock_gate.sv"
  "$rtl/xeng_ct_ram.sv"
  "$rtl/xeng_station_port.sv"
  "$rtl/xeng_ct_arbiter.sv"
  "$rtl/xeng_ct_reader.sv"
  "$rtl/xeng_corner_turn.sv"
  "$rtl/xeng_scheduler.sv"
  "$root/tb/models/fakeram_256x64.sv"
  "$root/tb/models/ICGx1_ASAP7_75t_L.sv"
  "$root/tests/unit/ct/tb_ct.sv"
)

mkdir -p "$work"
passed=0
failed=0

# Build one model per lane count
for lanes in 1 2 3; do
  if ! verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_ct -GLANES="$lanes" -Mdir "$work/lanes$lanes" -o tb_ct \
      "${sources[@]}" > "$work/build_lanes$lanes.log" 2>&1; then
    echo "FAIL build LANES=$lanes (see $work/build_lanes$lanes.log)"
    failed=$((failed + 1))
  fi
done

run_case() {
  local lanes=$1
  local test=$2
  local seed=$3
  local name="lanes${lanes}_${test}_seed${seed}"
  local binary="$work/lanes$lanes/tb_ct"
  if [ -x "$binary" ] && "$binary" +test="$test" +seed="$seed" > "$work/$name.log" 2>&1 \
      && grep -q " 0 errors" "$work/$name.log"; then
    echo "PASS $name $(grep -h '^FIGURE' "$work/$name.log" | tr '\n' ' ')"
    passed=$((passed + 1))
  else
    echo "FAIL $name (see $work/$name.log)"
    grep -h -m 5 -E "ERROR|Assertion|%Error" "$work/$name.log" 2>/dev/null | sed 's/^/  /'
    failed=$((failed + 1))
  fi
}

# Directed cases, then random seeds
for lanes in 1 2 3; do
  run_case "$lanes" throughput 1
  run_case "$lanes" width_change 1
  run_case "$lanes" width_change 2
  for seed in $(seq 1 "$seeds"); do
    run_case "$lanes" random "$seed"
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
