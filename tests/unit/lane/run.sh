#!/usr/bin/env bash
# ===========================================================================
# run.sh : build and run the lane unit testbench
# ===========================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repository=$(cd "$here/../../.." && pwd)
cd "$repository"

output=build/lane
seed=${SEED:-1}
export TMPDIR=/tmp

python3 "$here/gen_vectors.py" --out "$output/vectors" --seed "$seed"

verilator --binary --timing -j 4 \
  -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME \
  --top-module lane_tb \
  -Mdir "$output/verilator" \
  -o lane_tb \
  tests/unit/lane/lane_tb.sv \
  tb/models/ICGx1_ASAP7_75t_L.sv \
  rtl/xeng_clock_gate.sv \
  rtl/xeng_csa_tree.sv \
  rtl/xeng_phase_rotator.sv \
  rtl/xeng_fft_stage.sv \
  rtl/xeng_twiddle.sv \
  rtl/xeng_fft.sv \
  rtl/xeng_requantizer.sv \
  rtl/xeng_rechan_lane.sv \
  > "$output/verilator.log" 2>&1 || { cat "$output/verilator.log"; exit 1; }

"$output/verilator/lane_tb" +vectors="$output/vectors" | tee "$output/sim.log"
grep -q "^lane: [0-9]* passed, 0 failed$" "$output/sim.log"
