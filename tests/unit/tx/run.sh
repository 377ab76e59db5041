#!/bin/sh
# ===========================================================================
# run.sh : build and run the transpose and array unit test
# ===========================================================================

set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

output=build/tx/unit
seeds=${SEEDS:-"1 2 3"}

# Loop unrolling is capped because the testbench's workload loops would
# otherwise be unrolled into several hundred megabytes of C++.
mkdir -p "$output"
verilator --binary --timing --assert -j 4 \
  -Wno-fatal -Wno-lint -Wno-style \
  --unroll-count 4 --unroll-stmts 64 \
  --top-module tb_tx -Mdir "$output/obj" \
  -f tests/unit/tx/files.f > "$output/build.log" 2>&1 || {
  cat "$output/build.log"
  exit 1
}

status=0
for seed in $seeds; do
  if ! "$output/obj/Vtb_tx" "+seed=$seed" > "$output/seed_$seed.log" 2>&1; then
    status=1
  fi
  grep -v '^- ' "$output/seed_$seed.log"
done

exit $status
