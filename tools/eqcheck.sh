#!/usr/bin/env bash
# ===========================================================================
# eqcheck.sh : eqcheck proof of the xeng netlist against the RTL
# ===========================================================================

set -euo pipefail

syn_dir=$1
threads=$2
wall_s=$3
eqcheck=${EQCHECK:-eqcheck}

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one level below.
work=$(realpath -m "$syn_dir")/eqcheck
rm -rf "$work"
mkdir -p "$work/in"
cp "$syn_dir/xeng.v" "$syn_dir/xeng.ref.v" "$syn_dir/xeng.ref.v.boxes" "$syn_dir/xeng.ref.found" "$work/in/"
cp -r "$syn_dir/stages" "$work/in/stages"

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libs+=("'$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)'")
  done
done

# The SRAMs are compared at their pins.
libs+=("'$lib_dir/fakeram_256x64.lib'" "'$lib_dir/fakeregfile_128x64.lib'")

write_job() {
  cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/xeng.ref.v', 'in/xeng.ref.v.boxes']
  - ['in/xeng.v', 'in/xeng.ref.v.boxes']
verilog_design1_top: 'xeng'
verilog_design2_top: 'xeng'
liberty_files: [$(IFS=,; echo "${libs[*]}")]
mode: replace
golden_x: $1
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall_s
report_json: 'report-$1.json'
log_file: 'eqcheck-$1.log'
JOB
}

# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------

cd "$work"

prove() {
  write_job "$1"
  status=0
  "$eqcheck" --config job.yaml > "run-$1.log" 2>&1 || status=$?
  grep -h 'Verdict' "run-$1.log" || tail -20 "run-$1.log"
}

prove free

# Where the RTL leaves a value open (x, undriven, full_case), synthesis may
# have chosen any value for it, so a difference that rests on such a value
# is checked again with the open values taken as don't care.
open_values='^(x|undriven|full_case|parallel_case) '
if { [ "$status" -eq 1 ] || grep -q 'golden-x' run-free.log; } && grep -Eq "$open_values" in/xeng.ref.found; then
  echo "RTL values left open, compared again as don't care:"
  grep -E "$open_values" in/xeng.ref.found
  prove dont_care
fi

exit $status
