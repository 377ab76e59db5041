#!/bin/bash
# ============================================================================
# check_spares_bad.sh : spare check run on broken copies of a layout
# ============================================================================
# Each case copies the DEF of CHECK_DEF, breaks one spare rule, and passes
# only when the spare check fails with the expected line, which the copy
# as given must not show. Run from make check-spares-bad-inputs, which
# passes the tool command in LAYOUT_RUN and the check's inputs. A changed
# layout, with SPARE_PATCH and SPARE_START_DEF set, gets four more cases.

set -u
: "${LAYOUT_RUN:?LAYOUT_RUN names the layout tool command}"
: "${CHECK_DEF:?}" "${SPARE_REF_DEF:?}" "${SLICE_SITES:?}" "${REGION_REPORT:?}"
work=${BAD_DIR:-build/checks/spares_bad}

rm -rf "$work"
mkdir -p "$work"
caught=0
missed=0

# $1 DEF, $2 log
spare_check() {
  CHECK_DEF=$1 timeout 600 $LAYOUT_RUN scripts/check_spares.tcl > "$2" 2>&1
}

# $1 case name, $2 expected line pattern
verdict() {
  local log=$work/$1.log
  if grep -q -E "$2" "$log" && ! grep -q -E "$2" "$work/given.log"; then
    echo "CAUGHT $1: $(grep -m 1 -E "$2" "$log" | cut -c 1-200)"
    caught=$((caught + 1))
  else
    echo "MISSED $1: no new line matching '$2' in $log"
    missed=$((missed + 1))
  fi
}

# DEF edits: move NAME_REGEX DX_DBU, onto NAME_REGEX SITE_FILE (the cells
# shifted so that their lower-left corner lands on the first listed sliced
# register), remove NAME_REGEX, connect INST PIN NET. The net @logic is the
# first net of three or more pins that no spare, port or clock shares.
# $1 case name, then the edits
break_copy() {
  local name=$1
  shift
  python3 - "$CHECK_DEF" "$work/$name.def" "$@" <<'EOF'
import re
import sys

source, target, *edits = sys.argv[1:]
lines = open(source).read().split("\n")
section = None
sections = []
for line in lines:
    found = re.match(r"^(COMPONENTS|NETS|GROUPS) ", line)
    if found:
        section = found.group(1)
    sections.append(section)
    if re.match(r"^END (COMPONENTS|NETS|GROUPS)", line):
        section = None

# Nets as [first line, last line] in the NETS section
nets = {}
start = None
for number, line in enumerate(lines):
    if sections[number] != "NETS":
        continue
    found = re.match(r"^\s*- (\S+)", line)
    if found:
        start = found.group(1)
        nets[start] = [number, number]
    elif start:
        nets[start][1] = number

def net_text(name):
    first, last = nets[name]
    return " ".join(lines[first:last + 1])

units = int(next(re.match(r"^UNITS DISTANCE MICRONS (\d+)", line).group(1)
                 for line in lines if line.startswith("UNITS DISTANCE MICRONS")))
component = re.compile(r"^(\s*- (\S+) \S+ \+ \w+ \( )(-?\d+) (-?\d+)( .*)$")

while edits:
    action = edits.pop(0)
    if action == "onto":
        pattern, site_file = edits.pop(0), edits.pop(0)
        site = next(line.split("\t") for line in open(site_file) if not line.startswith("#"))
        target_x, target_y = round(float(site[1]) * units), round(float(site[2]) * units)
        chosen = [number for number, line in enumerate(lines) if sections[number] == "COMPONENTS"
                  and component.match(line) and re.fullmatch(pattern, component.match(line).group(2))]
        step_x = target_x - min(int(component.match(lines[number]).group(3)) for number in chosen)
        step_y = target_y - min(int(component.match(lines[number]).group(4)) for number in chosen)
        for number in chosen:
            found = component.match(lines[number])
            lines[number] = (f"{found.group(1)}{int(found.group(3)) + step_x} "
                             f"{int(found.group(4)) + step_y}{found.group(5)}")
    elif action == "move":
        pattern, step = edits.pop(0), int(edits.pop(0))
        for number, line in enumerate(lines):
            found = re.match(r"^(\s*- (\S+) \S+ \+ \w+ \( )(-?\d+)( .*)$", line)
            if sections[number] == "COMPONENTS" and found and re.fullmatch(pattern, found.group(2)):
                lines[number] = f"{found.group(1)}{int(found.group(3)) + step}{found.group(4)}"
    elif action == "remove":
        pattern = edits.pop(0)
        for number, line in enumerate(lines):
            if line is None:
                continue
            found = re.match(r"^\s*- (\S+)", line)
            if sections[number] in ("COMPONENTS", "NETS") and found and re.fullmatch(pattern, found.group(1)):
                first, last = nets.get(found.group(1), [number, number]) if sections[number] == "NETS" else [number, number]
                for index in range(first, last + 1):
                    lines[index] = None
            elif sections[number] == "NETS":
                lines[number] = re.sub(r"\( (\S+) \S+ \) ?", lambda pin: "" if re.fullmatch(pattern, pin.group(1)) else pin.group(0), line)
            elif sections[number] == "GROUPS":
                lines[number] = " ".join(word for word in line.split(" ") if not re.fullmatch(pattern, word))
    elif action == "connect":
        inst, pin, net = edits.pop(0), edits.pop(0), edits.pop(0)
        if net == "@logic":
            net = next(name for name in nets if not name.startswith("spare_") and "PIN" not in net_text(name)
                       and "spare_" not in net_text(name) and "USE CLOCK" not in net_text(name)
                       and net_text(name).count("(") >= 3)
        token = f"( {inst} {pin} )"
        for number, line in enumerate(lines):
            if sections[number] == "NETS" and line is not None and token in line:
                lines[number] = line.replace(token + " ", "").replace(token, "")
        first = nets[net][0]
        lines[first] = re.sub(r"^(\s*- \S+ )", lambda head: head.group(1) + token + " ", lines[first])
    else:
        raise SystemExit(f"unknown edit {action}")

kept = [line for line in lines if line is not None]
for section in ("COMPONENTS", "NETS"):
    count = 0
    inside = False
    for line in kept:
        if line.startswith(section + " "):
            inside = True
        elif line.startswith("END " + section):
            inside = False
        elif inside and re.match(r"^\s*- ", line):
            count += 1
    kept = [re.sub(rf"^{section} \d+ ;", f"{section} {count} ;", line) for line in kept]
open(target, "w").write("\n".join(kept))
EOF
  spare_check "$work/$name.def" "$work/$name.log"
}

# The copy as given, whose own FAIL lines do not count for a case
spare_check "$CHECK_DEF" "$work/given.log"
grep -E '^(PASS|FAIL|note)' "$work/given.log" | cut -c 1-160

# Modules that the patch list names are in use, so a case of the base
# layers takes the first free module in place of one of them.
patch=${SPARE_PATCH:-}
used_modules=""
if [ -n "$patch" ]; then
  used_modules=$(grep -v '^#' "$patch" | grep -o -E '\bspare_[0-9]+_' | sort -u | tr '\n' ' ')
fi
all_modules=$(grep -o -E '^ *- spare_[0-9]+_' "$CHECK_DEF" | sed 's/^ *- //' | sort -u)

# $1 preferred module, such as spare_07
free_module() {
  local module
  for module in "$1_" $all_modules; do
    case " $used_modules " in
      *" $module "*) ;;
      *) echo "${module%_}"; return ;;
    esac
  done
  echo "no free module in $CHECK_DEF" >&2
  exit 1
}

# A spare moved by one site
module=$(free_module spare_07)
break_copy moved move ${module}_nand1 54
verdict moved "^FAIL spare_places: .*${module}_nand1 at"

# A spare removed
module=$(free_module spare_05)
break_copy removed remove ${module}_xor0
verdict removed "^FAIL spare_kinds: .*${module}_xor0"

# A ninth load on a tie that feeds eight
module=$(free_module spare_00)
break_copy ninth_load connect ${module}_nand0 A ${module}_low0
verdict ninth_load "^FAIL spare_tie_loads: .*${module}_low0 of ${module}_tie0 has 9 loads"

# A spare output joined to a logic net
module=$(free_module spare_07)
break_copy output_used connect ${module}_nand0 Y @logic
verdict output_used "^FAIL spare_outputs_open: .*${module}_nand0/Y drives"

# A spare flop clocked from the clock port
module=$(free_module spare_07)
break_copy flop_clocked connect ${module}_flop0 CLK clk
verdict flop_clocked "^FAIL spare_off_clock_scan: .*${module}_flop0/CLK on clk"

# A whole module removed, which leaves cells out of reach
module=$(free_module spare_16)
break_copy module_removed remove "${module}_\S+"
verdict module_removed '^FAIL spare_reach: [1-9]'

# A module moved onto a sliced register
module=$(free_module spare_07)
break_copy module_sliced onto "${module}_\S+" "$SLICE_SITES"
verdict module_sliced "^FAIL spare_slicing: .*${module} over"

# ----------------------------------------------------------------------------
# Changed layout
# ----------------------------------------------------------------------------

if [ -n "$patch" ]; then
  # A free spare taken into use outside the patch list: one input leaves its
  # tie for a logic net
  module=$(free_module spare_07)
  break_copy unlisted_use connect ${module}_nand0 A @logic
  verdict unlisted_use "^FAIL spare_inputs_tied: .*${module}_nand0/A on"

  # A listed connection left undone: the first input of the list stays on
  # a tie of its module
  read -r inst pin < <(awk -F '\t' '$1 == "connect" && $3 ~ /^(A|B|A1|A2|B1|B2|D|ENA)$/ {print $2, $3; exit}' "$patch")
  tie=$(echo "$inst" | grep -o -E '^spare_[0-9]+_')low0
  break_copy listed_missing connect "$inst" "$pin" "$tie"
  verdict listed_missing "^FAIL spare_patch: .*$inst/$pin is on $tie"

  # A stitched flop whose SE stays tied
  inst=$(awk -F '\t' '$1 == "scan" {print $2; exit}' "$patch")
  tie=$(echo "$inst" | grep -o -E '^spare_[0-9]+_')low0
  break_copy scan_enable_tied connect "$inst" SE "$tie"
  verdict scan_enable_tied "^FAIL spare_scan: .*$inst/SE is not on the nearest leaf"

  # A cell of the base layers moved by one site
  cell=$(awk '/^COMPONENTS / {inside = 1; next} /^END COMPONENTS/ {exit}
              inside && $2 ~ /^[A-Za-z0-9_]+$/ && $2 !~ /^spare_/ && $3 !~ /^(FILLER|TAPCELL|DECAP)/ {print $2; exit}' "$CHECK_DEF")
  break_copy base_moved move "$cell" 54
  verdict base_moved "^FAIL spare_base_layers: .*$cell at"
fi

echo "spare check on broken copies: $caught caught, $missed missed"
[ $missed -eq 0 ]
