#!/bin/bash
# Age-matrix write cases of the parked-load buffer over bench runs.
# usage: scripts/age_cases.sh [-t TB_DIR] [-o OUT_DIR] [TEST ...]
# With no TEST, every run of design.json is taken. Exits 1 when a run fails or a reachable case
# is never written.
set -euo pipefail
cd "$(dirname "$0")/.."

tb_dir=tb
out=build/age/cases
while getopts "t:o:" option; do
  case $option in
    t) tb_dir=$OPTARG ;;
    o) out=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
mkdir -p "$out"

# The clock-gate cell of the kit has no model in the project, so a latch-based one is written here.
cat > "$out/cells.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
  logic enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latched;
endmodule
EOF

# The bench compiles to one very large C++ function, which takes about ten minutes at the default
# optimisation and about one without. The runs are short, so the probe is built without.
rtl_files=$(jq -r '.files[]' design.json)
bench_files=$(jq -r '.bench.files[]' design.json | sed "s|^tb/|$tb_dir/|")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j 4 --Mdir "$out/obj" --top-module stlb_tb -o bench -I"$tb_dir" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$out/cells.sv" tb/models/*.sv $rtl_files $bench_files tb/stlb_age_cases.sv \
  > "$out/build.log" 2>&1 || { echo "age cases: build failed, see $out/build.log"; exit 1; }

# runs
period=$(jq -r '.clocks[0].period_ns' design.json)
runs=()
while IFS= read -r plusargs; do
  test=$(echo "$plusargs" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
  if [ $# -eq 0 ] || printf '%s\n' "$@" | grep -qx "$test"; then
    runs+=("$plusargs")
  fi
done < <(jq -r '.bench.plusargs[]' design.json)
if [ ${#runs[@]} -eq 0 ]; then
  echo "age cases: no run of design.json matches $*"
  exit 1
fi

printf '%s\n' "${runs[@]}" | xargs -P 4 -I{} sh -c \
  'log="$0/run.$(echo "{}" | tr -d "+" | tr " =" ",_").log"; timeout 120 "$0/obj/bench" +verilator+seed+1 {} +period_ns=$1 > "$log" 2>&1; echo "rc $?" >> "$log"' \
  "$out" "$period"

# A run counts only when it passed and printed the whole table.
status=0
logs=()
for plusargs in "${runs[@]}"; do
  log="$out/run.$(echo "$plusargs" | tr -d '+' | tr ' =' ',_').log"
  logs+=("$log")
  if ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log" \
     || ! grep -qx 'rc 0' "$log" || ! grep -q '^age cases: write (cycles)' "$log"; then
    echo "age cases: run '$plusargs' failed, see $log"
    status=1
  fi
done

# table, summed over the runs
echo "age cases over ${#runs[@]} runs: $(printf '%s ' "${runs[@]}")"
awk '
  /^age cases: / {
    label = substr($0, 12, 44); sub(/ +$/, "", label)
    rest = substr($0, 57)
    split(rest, field, " ")
    if (label == "write (cycles)") { next }
    if (!(label in older)) { order[++rows] = label }
    older[label] += field[1]; younger[label] += field[2]
    if (rest ~ /not reachable/) { unreachable[label] = 1 }
  }
  END {
    printf "%-44s %10s %10s\n", "write (cycles)", "older", "younger"
    missing = 0
    for (r = 1; r <= rows; r++) {
      label = order[r]
      note = ""
      if (label in unreachable) { note = "  not reachable" }
      else if (older[label] == 0 || younger[label] == 0) { note = "  MISSING"; missing = 1 }
      printf "%-44s %10d %10d%s\n", label, older[label], younger[label], note
    }
    exit missing
  }' "${logs[@]}" || status=1

exit $status
