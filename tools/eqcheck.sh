#!/usr/bin/env bash
# ===========================================================================
# eqcheck.sh : eqcheck proof of an xeng netlist against the RTL
# ===========================================================================

set -euo pipefail

work_dir=$1
netlist=$2
reference=$3
stages=$4
threads=$5
wall_s=$6
removed_ports=("${@:7}")
eqcheck=${EQCHECK:-eqcheck}

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one level below.
work=$(realpath -m "$work_dir")
rm -rf "$work"
mkdir -p "$work/in"
cp "$reference" "$work/in/xeng.ref.v"
cp "$reference.boxes" "$work/in/xeng.ref.v.boxes"
cp "${reference%.v}.found" "$work/in/xeng.ref.found"
cp -r "$stages" "$work/in/stages"

# ---------------------------------------------------------------------------
# Netlist copy
# ---------------------------------------------------------------------------

# Ports that the reference lacks are taken off the copy with their assigns.
# Cells without a single pin (well taps) carry no logic and are dropped,
# because the Liberty files have no model of them.
python3 - "$netlist" "$work/in/xeng.v" "${removed_ports[@]}" <<'PYTHON'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

header_end = text.index(");") + 2
header = text[:header_end]
body = text[header_end:]

for port in ports:
    name = re.escape(port)
    header, count = re.subn(r"\s*\b" + name + r"\b\s*,", "", header)
    if count == 0:
        header, count = re.subn(r",\s*\b" + name + r"\b(?=\s*\))", "", header)
    if count != 1:
        sys.exit(f"port {port} is not in the module header of {source}")
    body, count = re.subn(r"^\s*output\s+(\[[^\]]*\]\s*)?" + name + r"\s*;\n", "", body, flags=re.M)
    if count != 1:
        sys.exit(f"port {port} has no single output declaration in {source}")
    body = re.sub(r"^\s*assign\s+" + name + r"\b(\s*\[\d+\])?\s*=[^;]*;\n", "", body, flags=re.M)
    # A port buffer that drives the port is kept, on a net that nothing reads.
    spare = []
    def spare_net(match):
        net = "removed_" + port + "_" + (match.group(2) or "0")
        spare.append(net)
        return match.group(1) + net + ")"
    body = re.sub(r"(\.\w+\s*\(\s*)" + name + r"(?:\s*\[(\d+)\])?\s*\)", spare_net, body)
    if spare:
        body = "\n" + "".join(f"  wire {net};\n" for net in spare) + body
    if re.search(r"(?<![\\\w.$])" + name + r"\b(?!\.)", body):
        sys.exit(f"port {port} still drives or loads a cell in {source}")

body, taps = re.subn(r"^\s*\w+\s+\S+\s*\(\s*\)\s*;\n", "", body, flags=re.M)
open(target, "w").write(header + body)
print(f"netlist copy: {len(ports)} ports removed, {taps} cells without pins dropped")
PYTHON

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------

# The placed netlist holds RVT flops from the threshold swap at placement,
# so the cells of all three flavours are read.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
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
