#!/usr/bin/env bash
# Probe of the line store's read decode: invert bit 2 of the wrapped compare constant (e - 1) of one map entry, as
# sign-off's mutant 3 does, and play the slow-sink width-class run on a copy of rtl/ and tb/ with that change.
# Exit 0 when every listed entry's change is caught.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  echo "usage: tests/probe_select_entry.sh [-j JOBS] [--entries 'E ...'] [--height LINES] [WIDTH...]"
  echo "  -j JOBS        runs side by side (default: 4)"
  echo "  --entries      map entries to change, one copy each (default: 0 to 31)"
  echo "  --height       lines a frame (default: 16, as in the width-class run)"
  echo "  WIDTH...       widths to play on each copy (default: 5968)"
  echo "  An entry outside 0 to 31 changes nothing, and its run must pass: the probe's own control."
}

jobs=4
entries=$(seq 0 31)
height=16
widths=()
while [ $# -gt 0 ]; do
  case "$1" in
    -j) jobs=$2; shift 2 ;;
    --entries) entries=$2; shift 2 ;;
    --height) height=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; exit 1 ;;
    *) widths+=("$1"); shift ;;
  esac
done
[ ${#widths[@]} -eq 0 ] && widths=(5968)

probe=build/probe_select_entry
pattern="(read_word\[10:6\] == 5'(e - 1))"
if [ ! -f rtl/rms_line_store.sv ] || [ "$(grep -c "$pattern" rtl/rms_line_store.sv)" -ne 1 ]; then
  echo "probe: rtl/rms_line_store.sv is missing or has no single wrapped compare"
  exit 1
fi
rm -rf $probe
mkdir -p $probe

# Write the class cases once, so that the copies do not write them side by side
cases=build/widths/cases
if ! python3 model/gen_cases.py --classes --out $cases --height "$height" --widths "${widths[@]}"; then
  echo "probe: case generation failed"
  exit 1
fi

# Give each copy one of the allowed CPUs in turn, since the width-class run pins its single job to the first
read -r -a cpus <<< "$(python3 -c 'import os; print(*sorted(os.sched_getaffinity(0)))')"

# One copy of the sources for each entry, each played at every width
run_entry() {
  local k=$1 cpu=$2
  local tree=$probe/e$k
  mkdir -p $tree
  cp -r rtl tb $tree/
  sed -i "s/$pattern/(read_word[10:6] == (e == $k ? (5'(e - 1) ^ 5'd4) : 5'(e - 1)))/" $tree/rtl/rms_line_store.sv
  if [ "$(grep -c "e == $k ?" $tree/rtl/rms_line_store.sv)" -ne 1 ]; then
    echo "e$k not-applied" > $probe/e$k.result
    return
  fi
  echo "e$k: playing ${widths[*]} at $height lines on CPU $cpu"
  taskset -c "$cpu" tests/run_widths.sh --sources $tree --build $probe/runs/e$k --cases $cases --height "$height" \
    -j 1 "${widths[@]}" > $probe/e$k.out 2>&1
  local status=$?
  local line=$(tail -1 $probe/e$k.out)
  if [ $status -ne 0 ] && grep -q "  FAIL (" $probe/e$k.out && ! grep -q "figures missing, exit [^0]" $probe/e$k.out; then
    echo "e$k caught $line" > $probe/e$k.result
  elif [ $status -eq 0 ]; then
    echo "e$k survived $line" > $probe/e$k.result
  else
    echo "e$k error $line" > $probe/e$k.result
  fi
}

running=0
index=0
for k in $entries; do
  run_entry $k "${cpus[$((index % ${#cpus[@]}))]}" &
  index=$((index + 1))
  running=$((running + 1))
  if [ $running -ge $jobs ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# Report every entry; a copy that could not be built or run is an error, never a pass
status=0
for k in $entries; do
  if [ ! -f $probe/e$k.result ]; then
    echo "e$k no result"
    status=1
    continue
  fi
  cat $probe/e$k.result
  read -r _ verdict _ < $probe/e$k.result
  if [ "$k" -ge 0 ] 2>/dev/null && [ "$k" -le 31 ]; then
    [ "$verdict" = caught ] || status=1
  else
    [ "$verdict" = survived ] || status=1
  fi
done
echo "widths: ${widths[*]}, $height lines"
[ $status -eq 0 ] && echo "probe: every change caught, control passed" || echo "probe: a change survived, or a run failed"
exit $status
