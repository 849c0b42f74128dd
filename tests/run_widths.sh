#!/usr/bin/env bash
# Slow-sink runs at the line store's width classes
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
period_ns=0.941
limit_s=900

usage() {
  echo "usage: tests/run_widths.sh [--sources TREE] [--build DIR] [--cases DIR] [--height LINES] [-j JOBS] [WIDTH...]"
  echo "  --sources TREE  build the bench from TREE/rtl and TREE/tb (default: rtl/ and tb/ of the checkout)"
  echo "  --build DIR     bench and logs (default: build/widths/released, or build/widths/NAME of TREE)"
  echo "  --cases DIR     class cases, written when missing (default: build/widths/cases)"
  echo "  --height LINES  lines a frame (default: 16)"
  echo "  -j JOBS         runs side by side, each pinned to one of the allowed CPUs (default: 4)"
  echo "  WIDTH...        these widths instead of the classes listed by model/gen_cases.py"
}

# Read the options
sources=
build=
cases=build/widths/cases
height=16
jobs=4
widths=()
while [ $# -gt 0 ]; do
  case "$1" in
    --sources) sources=${2%/}; shift 2 ;;
    --build) build=${2%/}; shift 2 ;;
    --cases) cases=${2%/}; shift 2 ;;
    --height) height=$2; shift 2 ;;
    -j|--jobs) jobs=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; exit 1 ;;
    *) widths+=("$1"); shift ;;
  esac
done
if [ -z "$build" ]; then
  if [ -z "$sources" ]; then
    build=build/widths/released
  else
    build=build/widths/$(basename "$sources")
  fi
fi
logs=$build/logs
mkdir -p "$logs"

# Pin one run to each allowed CPU in turn
read -r -a cpus <<< "$(python3 -c 'import os; print(*sorted(os.sched_getaffinity(0)))')"
if [ "$jobs" -gt "${#cpus[@]}" ]; then
  echo "only ${#cpus[@]} CPUs allowed (${cpus[*]}), running $jobs jobs on them"
fi

# List the classes with their page layout
declare -A words pages last_page spares
if ! listing=$(python3 model/gen_cases.py --classes --list ${widths[@]:+--widths "${widths[@]}"}); then
  echo "$listing"
  echo "no width list"
  exit 1
fi
widths=()
while read -r width word_count page_count last spare; do
  [ "$width" = width ] && continue
  widths+=("$width")
  words[$width]=$word_count
  pages[$width]=$page_count
  last_page[$width]=$last
  spares[$width]=$spare
done <<< "$listing"
echo "${#widths[@]} widths, $height lines each, $jobs side by side on CPUs ${cpus[*]}"

# Write the missing cases
if ! python3 model/gen_cases.py --classes --out "$cases" --height "$height" --jobs "$jobs" --widths "${widths[@]}"; then
  echo "case generation failed"
  exit 1
fi

# Build the bench
build_options=(--work "$build" --build-only)
[ -n "$sources" ] && build_options+=(--sources "$sources")
if ! tests/run_bench.sh "${build_options[@]}"; then
  echo "bench build failed"
  exit 1
fi
bench=$build/verilator/rms_tb

# Read one run's figures from its log
declare -A rate waited held exact verdict seconds
read_run() {
  local width=$1 status=$2 log=$logs/width$1.log case_name=class$1x$height
  local line errors others
  rate[$width]=$(sed -n "s/^FIGURE quad_cycles_backpressure_W$width \([0-9.]*\)$/\1/p" "$log" | head -n 1)
  line=$(grep -m 1 "^rate at W=$width, .*: slowest quad row" "$log")
  held[$width]=$(echo "$line" | sed -n 's/.*input held for \([0-9]*\) cycles.*/\1/p')
  waited[$width]=$(echo "$line" | sed -n 's/.*sink ready without a quad for \([0-9]*\) cycles$/\1/p')
  errors=$(grep -c '^ERROR' "$log")
  others=$(grep '^ERROR' "$log" | grep -c -v 'the sink waited')
  exact[$width]=no
  if grep -q "^case $case_name: [0-9]* quads checked" "$log" && [ "$others" -eq 0 ]; then
    exact[$width]=yes
  fi
  verdict[$width]=PASS
  if [ "$status" -eq 124 ]; then
    verdict[$width]="FAIL (time-out after $limit_s s)"
  elif [ -z "${rate[$width]}" ] || [ -z "${held[$width]}" ] || [ -z "${waited[$width]}" ]; then
    verdict[$width]="FAIL (figures missing, exit $status)"
  elif [ "${waited[$width]}" -gt 0 ]; then
    verdict[$width]="FAIL (sink waited)"
  elif [ "$status" -ne 0 ] || [ "$errors" -gt 0 ] || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    verdict[$width]="FAIL (exit $status, $errors errors)"
  fi
}

# Run the classes side by side
declare -A slot_of width_of started_at
free=()
for ((slot = 0; slot < jobs; slot++)); do
  free+=("$slot")
done
next=0
finished=0
failed=0
began=$(date +%s)
while [ "$next" -lt "${#widths[@]}" ] || [ "${#slot_of[@]}" -gt 0 ]; do
  if [ "$next" -lt "${#widths[@]}" ] && [ "${#free[@]}" -gt 0 ]; then
    width=${widths[$next]}
    slot=${free[0]}
    free=("${free[@]:1}")
    cpu=${cpus[$((slot % ${#cpus[@]}))]}
    timeout "$limit_s" taskset -c "$cpu" "$bench" +test=long "+case=class${width}x$height" +pattern=backpressure \
      "+cases=$cases" "+period_ns=$period_ns" > "$logs/width$width.log" 2>&1 &
    pid=$!
    slot_of[$pid]=$slot
    width_of[$pid]=$width
    started_at[$pid]=$(date +%s)
    next=$((next + 1))
    echo "started $width pixels on CPU $cpu"
    continue
  fi

  # Take the next run that ends
  wait -n -p ended "${!slot_of[@]}"
  status=$?
  width=${width_of[$ended]}
  seconds[$width]=$(( $(date +%s) - started_at[$ended] ))
  free+=("${slot_of[$ended]}")
  unset "slot_of[$ended]" "width_of[$ended]" "started_at[$ended]"
  read_run "$width" "$status"
  finished=$((finished + 1))
  case "${verdict[$width]}" in
    PASS) ;;
    *) failed=$((failed + 1)) ;;
  esac
  printf '[%2d/%d] %5d pixels  %s cycles a quad, sink waited %s, input held %s, bit-exact %s, %d s  %s\n' \
    "$finished" "${#widths[@]}" "$width" "${rate[$width]:--}" "${waited[$width]:--}" "${held[$width]:--}" \
    "${exact[$width]}" "${seconds[$width]}" "${verdict[$width]}"
done

# Print the table
summary=$build/widths.tsv
printf '%s\t' width words pages last_page spares cycles_a_quad sink_wait input_held bit_exact verdict > "$summary"
echo >> "$summary"
echo
printf '%6s %6s %6s %10s %7s %14s %10s %11s %10s  %s\n' width words pages "last page" spares "cycles a quad" \
  "sink wait" "input held" "bit-exact" verdict
for width in "${widths[@]}"; do
  printf '%6s %6s %6s %10s %7s %14s %10s %11s %10s  %s\n' "$width" "${words[$width]}" "${pages[$width]}" \
    "${last_page[$width]}" "${spares[$width]}" "${rate[$width]:--}" "${waited[$width]:--}" "${held[$width]:--}" \
    "${exact[$width]}" "${verdict[$width]}"
  printf '%s\t' "$width" "${words[$width]}" "${pages[$width]}" "${last_page[$width]}" "${spares[$width]}" \
    "${rate[$width]:--}" "${waited[$width]:--}" "${held[$width]:--}" "${exact[$width]}" "${verdict[$width]}" \
    >> "$summary"
  echo >> "$summary"
done
echo "runs took $(( $(date +%s) - began )) s, logs in $logs, table in $summary"
echo "$((finished - failed)) passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$finished" -eq "${#widths[@]}" ]
