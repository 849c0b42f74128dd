#!/usr/bin/env bash
# Run each bench run in the four-state simulator
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/bench/four_state
logs=$work/logs
period_ns=0.941
seed=1
mkdir -p "$logs"

# Pick the runs
names=()
while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed=$2; shift 2 ;;
    --random-start) export RANDOM_START=$2; shift 2 ;;
    *) names+=("$1"); shift ;;
  esac
done
mapfile -t runs < tb/runs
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

# Model the kit's clock gate cell, which the clock gate wrapper instantiates
mkdir -p build/bench/cells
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

# Model the AND-OR cell of the reset bypass
cat > build/bench/cells/AO22x1_ASAP7_75t_R.v <<'MODEL'
// AND-OR cell, behaviour only
module AO22x1_ASAP7_75t_R (Y, A1, A2, B1, B2);
  output Y;
  input A1, A2, B1, B2;
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
MODEL

# Model the kit's tie cells, which the revision bits of ID instantiate
cat > build/bench/cells/TIEHIx1_ASAP7_75t_R.v <<'MODEL'
// Tie-high cell, behaviour only
module TIEHIx1_ASAP7_75t_R (H);
  output H;
  assign H = 1'b1;
endmodule
MODEL
cat > build/bench/cells/TIELOx1_ASAP7_75t_R.v <<'MODEL'
// Tie-low cell, behaviour only
module TIELOx1_ASAP7_75t_R (L);
  output L;
  assign L = 1'b0;
endmodule
MODEL

# Write the file list in its compile order
list=$work/files.f
{
  echo rtl/rms_pkg.sv
  for file in rtl/*.sv; do
    [ "$file" = rtl/rms_pkg.sv ] || echo "$file"
  done
  ls sim/*.v
  echo build/bench/cells/ICGx1_ASAP7_75t_R.v
  echo build/bench/cells/AO22x1_ASAP7_75t_R.v
  echo build/bench/cells/TIEHIx1_ASAP7_75t_R.v
  echo build/bench/cells/TIELOx1_ASAP7_75t_R.v
  ls tb/*.sv
} > "$list"

# Run each entry from the repository root
if [ -n "${RANDOM_START:-}" ]; then
  echo "design state drawn at random from seed $RANDOM_START"
fi
passed=0
failed=0
index=0
for run in "${runs[@]}"; do
  index=$((index + 1))
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$logs/$name.log"
  read -r -a arguments <<< "$run"
  begin=$(date +%s%N)
  tools/simulate_bench.sh "$list" "$seed" "${arguments[@]}" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  elapsed_ms=$(( ($(date +%s%N) - begin) / 1000000 ))
  last=$(grep -v -e '^- ' -e '^$' "$log" | tail -n 1)
  seconds=$(echo "$elapsed_ms / 1000" | bc -l)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^ERROR' "$log"; then
    passed=$((passed + 1))
    printf '[%2d/%d] %-26s PASS %7.2f s\n' "$index" "${#runs[@]}" "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '[%2d/%d] %-26s FAIL %7.2f s  %s\n' "$index" "${#runs[@]}" "$name" "$seconds" "$last"
    grep -m 5 -e '^ERROR' -e 'rror' "$log" | sed 's/^/        /'
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
