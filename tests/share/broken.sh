#!/usr/bin/env bash
# ===========================================================================
# broken.sh : each sharing check seen to fire on a broken copy of the RTL
# ===========================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

source_dir=build/eco_tag/src
output=build/share/broken
rm -rf "$output"
mkdir -p "$output"

if ! make --no-print-directory eco-source > "$output/source.log" 2>&1; then
  tail -20 "$output/source.log"
  echo "0 passed, 1 failed"
  exit 1
fi

checks="no_three_lanes_share only_long_blocks_share kept_byte_written_once queue_no_overflow"
passed=0
failed=0

# break NAME FILE OLD NEW RUNS EXPECTED: the copy with OLD replaced by NEW in
# FILE must fail the runs, and every pattern of EXPECTED must be in their logs.
break_copy() {
  local name=$1
  local file=$2
  local old=$3
  local new=$4
  local runs=$5
  local expected=$6
  local copy="$output/$name"
  local fired=""
  local missing=""

  mkdir -p "$copy"
  cp -r "$source_dir/rtl" "$copy/rtl"
  OLD=$old NEW=$new python3 - "$copy/rtl/$file" <<'PYTHON'
import os
import sys

path = sys.argv[1]
text = open(path).read()
if text.count(os.environ["OLD"]) != 1:
    sys.exit("the text to break is not found once in " + path)
open(path, "w").write(text.replace(os.environ["OLD"], os.environ["NEW"]))
PYTHON
  if [ $? -ne 0 ]; then
    echo "FAIL  $name: the copy could not be broken"
    failed=$((failed + 1))
    return
  fi

  RTL_DIR="$copy/rtl" RUNS="$runs" OUTPUT="$copy/runs" tests/share/run.sh > "$copy/summary.log" 2>&1
  local status=$?

  for check in $checks; do
    if grep -q "$check:" "$copy"/runs/run_*.log; then
      fired="$fired $check"
    fi
  done
  for pattern in $expected; do
    if ! grep -q -- "$pattern" "$copy"/runs/run_*.log "$copy/summary.log"; then
      missing="$missing $pattern"
    fi
  done

  if [ "$status" -ne 0 ] && [ -z "$missing" ]; then
    echo "PASS  $name: fired${fired:- nothing of the sharing checks}"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: status $status, fired${fired:- nothing}, missing$missing (see $copy)"
    failed=$((failed + 1))
  fi
  grep -h -E "^(FAIL|  [a-z_]+: no )" "$copy/summary.log" | sed 's/^/  /'
}

# ---------------------------------------------------------------------------
# Broken copies
# ---------------------------------------------------------------------------

scheduler_rule="shares[n]        = (layout_size[n] == 2'd2) & one_holder[n];"

break_copy short_blocks_share xeng_scheduler.sv \
  "$scheduler_rule" "shares[n]        = one_holder[n];" \
  "+test=lag_1x" \
  "only_long_blocks_share:"

break_copy third_lane xeng_scheduler.sv \
  "$scheduler_rule" "shares[n]        = (layout_size[n] == 2'd2);" \
  "+test=collide" \
  "no_three_lanes_share:"

break_copy no_sharing xeng_scheduler.sv \
  "$scheduler_rule" "shares[n]        = 1'b0;" \
  "$(printf '%s\n' "+test=widest_last +next=all_4x" "+test=tones +next=collide" "+test=both_resets +next=share_core_reset")" \
  "exceeds.the.bound collide:.no.kept.bytes share_core_reset:.no.station"

break_copy queue_depth_cut xeng_transpose.sv \
  "localparam int DEPTH = 8;" "localparam int DEPTH = 2;" \
  "+test=collide" \
  "kept_byte_written_once:"

break_copy queued_byte_dropped xeng_transpose.sv \
  "assign queue_push     = second_valid;" "assign queue_push     = second_valid & ~queued_entry[0];" \
  "+test=collide" \
  "kept_byte_written_once:"

break_copy queued_byte_twice xeng_transpose.sv \
  "queue_read_pointer <= queue_read_pointer + 3'd1;" "queue_read_pointer <= queue_read_pointer;" \
  "+test=collide" \
  "kept_byte_written_once:"

break_copy queue_count_off xeng_transpose.sv \
  "queue_count         <= queue_count + 4'd1;" "queue_count         <= queue_count + 4'd2;" \
  "+test=collide" \
  "queue_no_overflow:"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
