#!/bin/bash
# Four-state reset check

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
simulator=${FOUR_STATE_SIM:-$root/tools/simulate_four_state.sh}
out_dir=${1:-build/checks/four_state}
shift || true
mkdir -p "$out_dir"

# List the RTL, or the files given
sources=()
if [ $# -gt 0 ]; then
  for file in "$@"; do
    sources+=("$(realpath "$file")")
  done
else
  sources+=("$root/rtl/rms_pkg.sv")
  for file in "$root"/rtl/*.sv; do
    if [ "$file" != "$root/rtl/rms_pkg.sv" ]; then
      sources+=("$file")
    fi
  done
fi

# Add the memory models and the bench, and take the clock gate, AND-OR and tie cells from the kit's four-state models
{
  printf '%s\n' "${sources[@]}" "$root/sim/fakeram7_2048x39.v" "$root/sim/fakeram_256x128.v" \
    "$root/scripts/four_state_bench.sv"
  echo "-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
  echo "-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
} > "$out_dir/files.f"
echo "four_state: ${#sources[@]} design files, bench four_state_bench"

# Run in four states
(cd "$out_dir" && "$simulator" four_state_bench -f files.f) > "$out_dir/run.log" 2>&1
status=$?
grep "four_state\|passed\|rror" "$out_dir/run.log" | head -20
if [ $status -eq 0 ] && grep -q "^1 passed, 0 failed$" "$out_dir/run.log"; then
  echo "CHECK four_state PASS 0 0"
  exit 0
fi
unknown=$(sed -n 's/.*samples after reset, \([0-9]*\) and \([0-9]*\) unknown.*/\1+\2/p' "$out_dir/run.log" | head -1)
echo "CHECK four_state FAIL ${unknown:--} 0"
exit 1
