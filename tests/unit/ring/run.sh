#!/usr/bin/env bash
# ===========================================================================
# run.sh : lint, build and run the ring unit testbench
# ===========================================================================

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

output=build/ring
seeds=${SEEDS:-"1 2 3 4"}
export TMPDIR=/tmp
mkdir -p "$output"

passed=0
failed=0

record() {
  local name=$1
  local log=$2
  shift 2
  if "$@" > "$log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (see $log)"
    grep -h -m 5 -E "FAIL|%Error|%Warning|error" "$log" "${log%.status}" 2>/dev/null | sed 's/^/  /'
    failed=$((failed + 1))
  fi
}

# A run passes only on exit status 0 with its closing line reporting no
# failed check.
simulation() {
  local log=$1
  shift
  "$@" > "$log" 2>&1 && grep -q -E "^ring: [0-9]+ passed, 0 failed$" "$log"
}

simulator() {
  local log=$1
  local files=$2
  make -s -f tests/unit/ring/simulate.mk ring_sim "FILES=$files" SEED=5 "LOG=$log" \
    && grep -q -E "^ring: [0-9]+ passed, 0 failed$" "$log"
}

# ---------------------------------------------------------------------------
# Lint
# ---------------------------------------------------------------------------

for unit in xeng_ring_node xeng_config; do
  record "lint $unit" "$output/lint_$unit.log" \
    verilator --lint-only -Wall -Wno-DECLFILENAME --top-module "$unit" \
      tb/models/ICGx1_ASAP7_75t_L.sv rtl/xeng_sync.sv rtl/xeng_clock_gate.sv "rtl/$unit.sv"
done

# ---------------------------------------------------------------------------
# Verilator, from a random start state
# ---------------------------------------------------------------------------

for variant in files files_metastable; do
  record "build $variant" "$output/build_$variant.log" \
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_ring -Mdir "$output/$variant" -o tb_ring \
      -f "tests/unit/ring/$variant.f"
  for seed in $seeds; do
    log="$output/${variant}_seed$seed.log"
    record "run $variant seed $seed" "$log.status" \
      simulation "$log" "$output/$variant/tb_ring" "+seed=$seed" \
        "+verilator+seed+$seed" "+verilator+rand+reset+2"
  done
done

# ---------------------------------------------------------------------------
# Team simulator, four states
# ---------------------------------------------------------------------------

for variant in files files_metastable; do
  log="$output/simulator_$variant.log"
  record "simulator $variant" "$log.status" simulator "$log" "tests/unit/ring/$variant.f"
done

grep -h "^ring reset sweep" "$output"/files_seed*.log | sort | uniq -c | sed 's/^ */  /'
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
