#!/bin/bash
# ============================================================================
# handoff_bad_inputs.sh : hand-off checks run on broken copies of the views
# ============================================================================
# Each case copies one view, breaks it, runs the check that must catch it,
# and passes only if that check fails with the expected line. Run after
# make handoff, with the tool commands of make in LAYOUT_RUN and the spare
# check's inputs.

set -u
views=${HANDOFF_DIR:-build/handoff}
work=${BAD_DIR:-build/handoff_bad}
checks=$views/checks
: "${LAYOUT_RUN:?LAYOUT_RUN names the layout tool command}"
: "${TECH_LEF:?}" "${MACRO_LEFS:?}" "${HANDOFF_DEF:?}" "${HANDOFF_DB:?}"

rm -rf "$work"
mkdir -p "$work"
caught=0
missed=0

# $1 case name, $2 expected line pattern, $3 log
verdict() {
  if grep -q -E "$2" "$3"; then
    echo "CAUGHT $1: $(grep -m 1 -E "$2" "$3")"
    caught=$((caught + 1))
  else
    echo "MISSED $1: no line matching '$2' in $3"
    missed=$((missed + 1))
  fi
}

ports_check() {
  HANDOFF_DIR=$views HANDOFF_LEF=$1 HANDOFF_DEF=$HANDOFF_DEF \
    HANDOFF_LIBERTY="$views/xeng_func_SS.lib $views/xeng_func_FF.lib $views/xeng_shift_SS.lib $views/xeng_shift_FF.lib" \
    timeout 600 tclsh scripts/check_handoff_ports.tcl > "$2" 2>&1
}

abstract_check() {
  HANDOFF_DIR=$views HANDOFF_LEF=$1 HANDOFF_DEF=$HANDOFF_DEF TECH_LEF=$TECH_LEF MACRO_LEFS="$MACRO_LEFS" \
    timeout 600 python3 scripts/check_handoff_abstract.py > "$2" 2>&1
}

model_check() {
  HANDOFF_DIR=$views HANDOFF_MODE=func HANDOFF_CORNER=SS HANDOFF_SDC=$views/model/func.sdc \
    HANDOFF_PORT_TIMING=$checks/routed_func_SS.tsv HANDOFF_LIBERTY=$1 HANDOFF_WORK=$work/model_work \
    HANDOFF_LAYOUT=${3:-$views/layout.md5} TMPDIR=/tmp \
    timeout 600 $LAYOUT_RUN scripts/check_handoff_model.tcl > "$2" 2>&1
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# An obstruction on a Vt implant layer
sed 's/^  OBS$/  OBS\n    LAYER LVTN ;\n     RECT  0 0 178.308 112.32 ;/' "$views/xeng.lef" > "$work/implant.lef"
ports_check "$work/implant.lef" "$work/implant_ports.log"
verdict implant_ports '^FAIL lef_obstructions: .*LVTN' "$work/implant_ports.log"
abstract_check "$work/implant.lef" "$work/implant_abstract.log"
verdict implant_abstract '^FAIL lef_layers: .*LVTN' "$work/implant_abstract.log"

# A pin under an obstruction on its own layer
read -r x0 y0 x1 y1 < <(awk '/PIN st0_data\[0\]$/ {pin = 1} pin && $1 == "RECT" {print $2, $3, $4, $5; exit}' "$views/xeng.lef")
sed "s/^    LAYER M5 ;$/    LAYER M5 ;\n     RECT  $x0 $y0 $x1 $y1 ;/" "$views/xeng.lef" > "$work/buried.lef"
abstract_check "$work/buried.lef" "$work/buried_abstract.log"
verdict buried_abstract '^FAIL lef_pin_openings: .*st0_data\[0\]' "$work/buried_abstract.log"

# An opening as narrow as the plain spacing, which wide metal breaks
python3 - "$views/xeng.lef" "$work/narrow.lef" "$x0" <<'EOF'
import sys
lines = open(sys.argv[1]).read().split("\n")
edge = f"{float(sys.argv[3]) - 0.096:.3f}"
out, layer, done = [], None, False
for line in lines:
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
    if layer == "M5" and words[:1] == ["RECT"] and not done and f"{float(words[3]):.3f}" == edge and float(words[2]) == 0.0:
        line = line.replace(words[3], f"{float(sys.argv[3]) - 0.024:.3f}", 1)
        done = True
    out.append(line)
open(sys.argv[2], "w").write("\n".join(out))
EOF
abstract_check "$work/narrow.lef" "$work/narrow_abstract.log"
verdict narrow_abstract '^FAIL lef_pin_openings: .*st0_data\[0\]' "$work/narrow_abstract.log"

# An opening that shows the block's own wire on the next track: the first
# narrow M5 obstruction that closes a block wire inside a pin opening is
# taken out, with every piece of it
python3 - "$views/xeng.lef" "$work/hidden.lef" <<'EOF'
import sys
lines = open(sys.argv[1]).read().split("\n")
layer, section, chosen = None, None, None
for line in lines:
    words = line.split()
    if words[:1] in (["PIN"], ["OBS"]):
        section = words[0]
    if words[:1] == ["LAYER"]:
        layer = words[1]
    if chosen is None and section == "OBS" and layer == "M5" and words[:1] == ["RECT"] \
            and float(words[3]) - float(words[1]) < 0.03:
        chosen = (words[1], words[3])
if chosen is None:
    sys.exit("no narrow M5 obstruction in the abstract")
out, layer, section = [], None, None
for line in lines:
    words = line.split()
    if words[:1] in (["PIN"], ["OBS"]):
        section = words[0]
    if words[:1] == ["LAYER"]:
        layer = words[1]
    if section == "OBS" and layer == "M5" and words[:1] == ["RECT"] and (words[1], words[3]) == chosen:
        continue
    out.append(line)
open(sys.argv[2], "w").write("\n".join(out))
print(f"narrow M5 obstruction at x {chosen[0]} to {chosen[1]} taken out")
EOF
abstract_check "$work/hidden.lef" "$work/hidden_abstract.log"
verdict hidden_abstract '^FAIL lef_hidden_metal: ' "$work/hidden_abstract.log"

# Two pins out of the netlist's order
python3 - "$views/xeng.lef" "$work/order.lef" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
first = re.search(r"  PIN clk\n.*?  END clk\n", text, re.S).group(0)
second = re.search(r"  PIN dump_ready\n.*?  END dump_ready\n", text, re.S).group(0)
text = text.replace(first, "\0").replace(second, first).replace("\0", second)
open(sys.argv[2], "w").write(text)
EOF
ports_check "$work/order.lef" "$work/order_ports.log"
verdict order_ports '^FAIL port_order_LEF: .*dump_ready' "$work/order_ports.log"

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

# A model written from another layout (the other grade's)
: "${OTHER_MODEL:?OTHER_MODEL names a func SS model of another layout}"
model_check "$OTHER_MODEL" "$work/layout_model.log"
verdict wrong_layout '^FAIL model_layout_func_SS' "$work/layout_model.log"

# A reset arc removed
python3 - "$views/xeng_func_SS.lib" "$work/reset.lib" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
start = text.index('pin("rst_n")')
arc = re.compile(r'\n      timing\(\) \{\n        related_pin : "ring_clk";\n        timing_type : setup_rising;.*?\n      \}', re.S)
match = arc.search(text, start)
text = text[:match.start()] + text[match.end():]
open(sys.argv[2], "w").write(text)
EOF
model_check "$work/reset.lib" "$work/reset_model.log"
verdict reset_arc '^FAIL model_arcs_func_SS: .*rst_n>ring_clk' "$work/reset_model.log"

# A reset arc that carries the clock latency again
python3 - "$views/xeng_func_SS.lib" "$work/latency.lib" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
start = text.index('pin("rst_n")')
end = text.index("pin(", start + 1)
def lower(match):
    return 'values("' + ",".join(f"{float(v) - 298.2:.2f}" for v in match.group(1).split(",")) + '")'
text = text[:start] + re.sub(r'values\("([^"]+)"\)', lower, text[start:end]) + text[end:]
open(sys.argv[2], "w").write(text)
EOF
model_check "$work/latency.lib" "$work/latency_model.log"
verdict reset_latency '^FAIL model_reset_bound_setup_func_SS' "$work/latency_model.log"

# ----------------------------------------------------------------------------
# Clock table
# ----------------------------------------------------------------------------

awk 'BEGIN {FS = OFS = "\t"} $1 == "clk" && $2 == "SS" {$3 = $3 + 10} {print}' "$views/xeng_clocks.tsv" > "$work/clocks.tsv"
HANDOFF_DIR=$views HANDOFF_DB=$HANDOFF_DB HANDOFF_MODE=func HANDOFF_CORNER=SS HANDOFF_SDC=$views/model/func.sdc \
  HANDOFF_CLOCKS=$work/clocks.tsv HANDOFF_PORT_TIMING=$work/routed.tsv HANDOFF_INSERTION=$work/insertion.rpt TMPDIR=/tmp \
  timeout 900 $LAYOUT_RUN scripts/check_handoff_routed.tcl > "$work/clocks_routed.log" 2>&1
verdict clock_table '^FAIL clock_table_SS: .*clk mean' "$work/clocks_routed.log"

# ----------------------------------------------------------------------------
# Spare list
# ----------------------------------------------------------------------------

# The spare check reads the layout as make handoff-spares gives it, from
# the environment.
spare_list_check() {
  SPARE_LIST=$1 timeout 600 $LAYOUT_RUN scripts/check_spares.tcl > "$2" 2>&1
}

# The first used spare of the list marked free, or on a list with none in
# use the first spare marked used
spare=$(awk -F '\t' '$1 ~ /^spare_/ && $7 == "used" {print $1; exit}' "$views/xeng_spares.tsv")
status=free
if [ -z "$spare" ]; then
  spare=$(awk -F '\t' '$1 ~ /^spare_/ {print $1; exit}' "$views/xeng_spares.tsv")
  status=used
fi
awk -v spare="$spare" -v status=$status 'BEGIN {FS = OFS = "\t"}
  $1 == spare {$7 = status; $8 = (status == "used" ? "Y=new:unlisted" : "-")} {print}' \
  "$views/xeng_spares.tsv" > "$work/status.tsv"
spare_list_check "$work/status.tsv" "$work/status_spares.log"
verdict spare_status "^FAIL spare_list: .*$spare listed as" "$work/status_spares.log"

# One free flop more near the first region than the layout has
capacity='^#[[:space:]]+[a-z_0-9]+[[:space:]]+[0-9]+[[:space:]]+[0-9]+[[:space:]]+[0-9]+[[:space:]]+[0-9]+$'
region=$(awk -v pattern="$capacity" '$0 ~ pattern {print $2; exit}' "$views/xeng_spares.tsv")
awk -v pattern="$capacity" -v region="$region" '$0 ~ pattern && $2 == region {$4 = $4 + 1; $0 = "#   " $2 "  " $3 "  " $4 "  " $5 "  " $6} {print}' \
  "$views/xeng_spares.tsv" > "$work/capacity.tsv"
spare_list_check "$work/capacity.tsv" "$work/capacity_spares.log"
verdict spare_capacity "^FAIL spare_list: .*region $region listed with" "$work/capacity_spares.log"

echo "bad inputs: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
