#!/usr/bin/env bash
# Build the tile testbench and run it
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/bench/tile
mkdir -p "$work" build/bench/cells

# Model the kit's clock gate cell, which the clock gate wrapper instantiates
cat > build/bench/cells/ICGx1_ASAP7_75t_R.v <<'MODEL'
// Clock gate cell, behaviour only
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(*) if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
MODEL

# Take the tile's sources from its design file
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("designs/rms_tile.json"))["files"]))')
files+=(build/bench/cells/ICGx1_ASAP7_75t_R.v tb/rms_tile_tb.sv)

echo "building the tile bench from ${#files[@]} files"
if ! verilator --binary --timing -j 4 --top-module rms_tile_tb --timescale 1ns/1ps -Wno-fatal --x-initial unique \
    -Mdir "$work" -o rms_tile_tb "${files[@]}" > "$work/build.log" 2>&1; then
  tail -n 30 "$work/build.log"
  echo "build failed, see $work/build.log"
  exit 1
fi

# Run it
"$work/rms_tile_tb" +test=stalls +period_ns=0.941 "$@" > "$work/run.log" 2>&1
grep -e '^pass' -e '^ERROR' -e '^BENCH' "$work/run.log"
[ "$(grep -v '^- ' "$work/run.log" | tail -n 1)" = "BENCH PASS" ]
