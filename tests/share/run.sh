#!/usr/bin/env bash
# ===========================================================================
# run.sh : bench runs at three lanes with the sharing checks
# ===========================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

source_dir=build/eco_tag/src
output=${OUTPUT:-build/share/runs}
jobs=${JOBS:-4}
seed=${SEED:-1}
rm -rf "$output"
mkdir -p "$output"

# Patched copy of the sources, as the derivative builds it. A broken copy
# of its RTL may stand in through RTL_DIR.
if [ -z "${RTL_DIR:-}" ]; then
  if ! make --no-print-directory eco-source > "$output/source.log" 2>&1; then
    tail -20 "$output/source.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
fi
rtl=${RTL_DIR:-$source_dir/rtl}

files="tests/share/lanes.sv"
for model in ICGx1_ASAP7_75t_L fakeram_256x64 fakeregfile_128x64; do
  files="$files $source_dir/tb/models/$model.sv"
done
for file in $(python3 -c "import json; print(' '.join(json.load(open('$source_dir/design.json'))['files']))"); do
  files="$files $rtl/$(basename "$file")"
done
files="$files $source_dir/tb/xeng_tb.sv tests/share/share_checks.sv tests/share/share_binds.sv"

# Runs of the derivative's design file, or those that RUNS names, one a line
if [ -n "${RUNS:-}" ]; then
  runs=$RUNS
else
  runs=$(python3 -c "import json; print('\n'.join(json.load(open('tests/share/l3_plusargs.json'))))")
fi

# ---------------------------------------------------------------------------
# Runs, at most JOBS at a time
# ---------------------------------------------------------------------------

run_one() {
  local log=$1
  local arguments=$2
  local start
  local status
  start=$(date +%s.%N)
  make -s --no-print-directory -f tests/share/simulate.mk share_sim \
    FILES="$files" PLUSARGS="$arguments +cases=$source_dir/tests/cases/" SEED="$seed" LOG="$log"
  status=$?
  echo "$status $(echo "$(date +%s.%N) - $start" | bc)" > "$log.status"
}

index=0
while read -r arguments; do
  [ -z "$arguments" ] && continue
  index=$((index + 1))
  echo "$arguments" > "$output/run_$index.arguments"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_one "$output/run_$index.log" "$arguments" &
done <<< "$runs"
wait

# ---------------------------------------------------------------------------
# Verdicts
# ---------------------------------------------------------------------------

# Cases that must show what they were written for, as the checks print it
coverage() {
  local log=$1
  local names
  names=" $(echo "$2" | sed 's/+test=//; s/+next=//; s/,/ /g') "
  case $names in
    *\ collide\ *)
      grep -q "stream offset of their blocks (cycles:bytes):.* 2:[1-9]" "$log" \
        || echo "collide: no kept bytes met between streams 2 cycles apart" ;;
  esac
  case $names in
    *\ share_core_reset\ *)
      grep -q "core reset with two lanes holding: station" "$log" \
        || echo "share_core_reset: no station was on two lanes at the core reset" ;;
  esac
  case $names in
    *\ share_ring_reset\ *)
      grep -q "ring reset with two lanes holding: station" "$log" \
        || echo "share_ring_reset: no station was on two lanes at the ring reset" ;;
  esac
  for station in 0 1 2 3 4 5; do
    case $names in
      *\ queue_reset_$station\ *)
        grep -q "core reset reached the write queues holding:.* station $station (" "$log" \
          || echo "queue_reset_$station: the core reset reached no byte in the write queue of station $station" ;;
    esac
  done
}

# Shared releases and meetings of each station, summed over the runs
station_total() {
  local label=$1
  shift
  sed -n "s/^share: $label by station: //p" "$@" \
    | awk '{ for (n = 1; n <= 6; n++) total[n] += $n } END { for (n = 1; n <= 6; n++) printf "%d ", total[n] + 0 }'
}

passed=0
failed=0
occupancy=0
waited=0
for ((n = 1; n <= index; n++)); do
  log="$output/run_$n.log"
  arguments=$(cat "$output/run_$n.arguments")
  read -r status seconds < "$log.status"
  missing=$(coverage "$log" "$arguments")
  if [ "$status" -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" && [ -z "$missing" ]; then
    printf "PASS  %-64s %6.1f s\n" "$arguments" "$seconds"
    passed=$((passed + 1))
  else
    printf "FAIL  %-64s %6.1f s  (see %s)\n" "$arguments" "$seconds" "$log"
    grep -h -m 8 -E "ERROR|FATAL|BENCH FAIL|_share|_once|_overflow" "$log" | cut -c 1-200 | sed 's/^/  /'
    [ -n "$missing" ] && echo "$missing" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
  grep -h "^FIGURE interval_" "$log" | sed 's/^/  /'
  most=$(sed -n 's/^FIGURE share_queue_occupancy_max //p' "$log")
  longest=$(sed -n 's/^FIGURE share_wait_max_cycles //p' "$log")
  [ -n "$most" ] && [ "$most" -gt "$occupancy" ] && occupancy=$most
  [ -n "$longest" ] && [ "$longest" -gt "$waited" ] && waited=$longest
done

echo "largest write-queue occupancy $occupancy entries, longest wait $waited cycles"

# Every station must share and queue a byte somewhere in the full set of
# runs.
logs=$(for ((n = 1; n <= index; n++)); do echo "$output/run_$n.log"; done)
shares=$(station_total "shared releases" $logs)
meetings=$(station_total "cycles with two bytes for one transpose" $logs)
echo "shared releases by station: $shares"
echo "cycles with two bytes for one transpose by station: $meetings"
if [ -z "${RUNS:-}" ]; then
  for count in $shares $meetings; do
    if [ "$count" -eq 0 ]; then
      echo "FAIL  a station never shared a lane or never queued a byte"
      failed=$((failed + 1))
      break
    fi
  done
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
