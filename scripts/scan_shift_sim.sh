#!/bin/bash
# Scan shift simulation

set -euo pipefail
if [ $# -lt 4 ]; then
  echo "usage: scan_shift_sim.sh OUT_DIR TOP CHAINS NETLIST..." >&2
  echo "CHECK scan_shift FAIL - -"
  exit 1
fi
out_dir=$1
top=$2
chains=$3
shift 3
scripts=$(cd "$(dirname "$0")" && pwd)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
threads=${CHECK_THREADS:-2}
trap 'echo "CHECK scan_shift FAIL - -"' ERR

# Trace the chains and write the bench
mkdir -p "$out_dir/cells"
python3 "$scripts/scan_bench.py" "$out_dir" "$top" "$chains" "$@" \
  --clock clk --clock ring_clk --high scan_en --high test_mode --high rst_n --high ring_rst_n

# Copy the cell models for each threshold voltage
# The kit's sequential models are tables that the simulator can't take, so the project's own stand in.
for vt in L R SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
    "$cells"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_RVT_TT_201020.v "$cells/empty.v" "$scripts/sequential_cells.v" \
    > "$out_dir/cells/cells_$vt.v"
done

# Build
# Predefine the guards of the kit's table primitives, which only its sequential models use.
guards=$(grep -ho '^`define _udp_def_[A-Za-z0-9_]*' "$out_dir"/cells/cells_R.v | sort -u | sed 's/^`define /+define+/')
echo "scan_shift: building $top with $chains chains"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN $guards \
  --x-assign unique --x-initial unique -j "$threads" --top-module scan_shift_bench \
  -Mdir "$out_dir/obj" "$out_dir"/cells/cells_{L,R,SL}.v "$scripts/../sim/fakeram7_2048x39.v" \
  "$scripts/../sim/fakeram_256x128.v" "$@" "$out_dir/scan_shift_bench.v" > "$out_dir/build.log" 2>&1 \
  || { tail -20 "$out_dir/build.log"; false; }

# Shift
"$out_dir/obj/Vscan_shift_bench" +verilator+rand+reset+2 | tee "$out_dir/run.log"
trap - ERR
if grep -q "^$chains passed, 0 failed$" "$out_dir/run.log"; then
  echo "CHECK scan_shift PASS $chains $chains"
else
  echo "CHECK scan_shift FAIL $(grep -o '^[0-9]* passed' "$out_dir/run.log" | cut -d' ' -f1) $chains"
  exit 1
fi
