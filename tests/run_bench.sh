#!/usr/bin/env bash
# Build the top testbench once and run each bench run
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
period_ns=0.941

# Pick the runs: names select them, --long adds the wide-line rate runs, --random-start SEED fills every variable
# and memory with random values drawn from SEED before the reset. --sources DIR takes rtl/ and tb/ from DIR
# instead of the checkout, --work DIR builds in DIR, and --build-only stops after the build.
long=0
start=()
names=()
rtl_dir=rtl
tb_dir=tb
bench=build/bench
build_only=0
while [ $# -gt 0 ]; do
  case "$1" in
    --long) long=1; shift ;;
    --random-start) start=("+verilator+rand+reset+2" "+verilator+seed+$2"); shift 2 ;;
    --sources) rtl_dir=${2%/}/rtl; tb_dir=${2%/}/tb; bench=build/bench/$(basename "${2%/}"); shift 2 ;;
    --work) work_root=${2%/}; shift 2 ;;
    --build-only) build_only=1; shift ;;
    *) names+=("$1"); shift ;;
  esac
done
bench=${work_root:-$bench}
work=$bench/verilator
logs=$bench/logs
mkdir -p "$work" "$logs"
for folder in "$rtl_dir" "$tb_dir"; do
  if [ ! -d "$folder" ]; then
    echo "no source folder $folder"
    exit 1
  fi
done
if [ "$rtl_dir" != rtl ]; then
  echo "sources from $rtl_dir and $tb_dir, built in $bench"
fi
mapfile -t runs < "$tb_dir/runs"
if [ "$long" = 1 ]; then
  mapfile -t -O "${#runs[@]}" runs < "$tb_dir/long_runs"
fi
if [ "${#names[@]}" -gt 0 ]; then
  selected=()
  for run in "${runs[@]}"; do
    for name in "${names[@]}"; do
      case " $run " in
        *" +test=$name "*) selected+=("$run") ;;
      esac
    done
  done
  runs=("${selected[@]}")
fi
if [ "${#runs[@]}" -eq 0 ]; then
  echo "no run matches: ${names[*]}"
  exit 1
fi

# Collect the sources in their compile order
files=("$rtl_dir/rms_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [ "$file" = "$rtl_dir/rms_pkg.sv" ] || files+=("$file")
done
files+=(sim/*.v "$tb_dir"/*.sv)

# Model the kit's clock gate cell, which the clock gate wrapper instantiates
mkdir -p "$bench/cells"
cat > "$bench/cells/ICGx1_ASAP7_75t_R.v" <<'MODEL'
// Clock gate cell, behaviour only
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(*) if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
MODEL
files+=("$bench/cells/ICGx1_ASAP7_75t_R.v")

# Model the kit's tie cells, which the revision bits of ID instantiate
cat > "$bench/cells/TIEHIx1_ASAP7_75t_R.v" <<'MODEL'
// Tie-high cell, behaviour only
module TIEHIx1_ASAP7_75t_R (H);
  output H;
  assign H = 1'b1;
endmodule
MODEL
cat > "$bench/cells/TIELOx1_ASAP7_75t_R.v" <<'MODEL'
// Tie-low cell, behaviour only
module TIELOx1_ASAP7_75t_R (L);
  output L;
  assign L = 1'b0;
endmodule
MODEL
files+=("$bench/cells/TIEHIx1_ASAP7_75t_R.v" "$bench/cells/TIELOx1_ASAP7_75t_R.v")

# Model the AND-OR cell of the reset bypass
cat > "$bench/cells/AO22x1_ASAP7_75t_R.v" <<'MODEL'
// AND-OR cell, behaviour only
module AO22x1_ASAP7_75t_R (Y, A1, A2, B1, B2);
  output Y;
  input A1, A2, B1, B2;
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
MODEL
files+=("$bench/cells/AO22x1_ASAP7_75t_R.v")

# Build once
echo "building the bench from ${#files[@]} files"
built_from=$(date +%s)
if ! verilator --binary --timing -j 4 --top-module rms_tb --timescale 1ns/1ps -Wno-fatal --x-initial unique \
    -Mdir "$work" -o rms_tb "${files[@]}" > "$logs/build.log" 2>&1; then
  tail -n 30 "$logs/build.log"
  echo "build failed, see $logs/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "built in $(( $(date +%s) - built_from )) s"
if [ "$build_only" = 1 ]; then
  exit 0
fi
if [ "${#start[@]}" -gt 0 ]; then
  echo "starting every run from random values (${start[*]})"
fi

# Run each entry from the repository root
passed=0
failed=0
index=0
total_ms=0
for run in "${runs[@]}"; do
  index=$((index + 1))
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$logs/$name.log"
  read -r -a arguments <<< "$run"
  begin=$(date +%s%N)
  "$work/rms_tb" "${start[@]}" "${arguments[@]}" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  elapsed_ms=$(( ($(date +%s%N) - begin) / 1000000 ))
  total_ms=$((total_ms + elapsed_ms))
  last=$(grep -v '^- ' "$log" | tail -n 1)
  figures=$(grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | sed 's/^FIGURE //' | tr '\n' ' ')
  seconds=$(echo "$elapsed_ms / 1000" | bc -l)
  clean=1
  grep -q -e 'BENCH FAIL' -e '^%Error' -e '^ERROR' "$log" && clean=0
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$clean" = 1 ]; then
    passed=$((passed + 1))
    printf '[%2d/%d] %-26s PASS %6.2f s  %s\n' "$index" "${#runs[@]}" "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    printf '[%2d/%d] %-26s FAIL %6.2f s  %s  %s\n' "$index" "${#runs[@]}" "$name" "$seconds" "$last" "$figures"
    grep -m 5 -e '^ERROR' -e '^%Error' "$log" | sed 's/^/        /'
  fi
done
printf 'runs took %.2f s together\n' "$(echo "$total_ms / 1000" | bc -l)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
