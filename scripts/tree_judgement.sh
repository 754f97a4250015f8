#!/usr/bin/env bash
# Tree-stage judgement of a layout in $RESULTS at $JUDGE_CHECKPOINT, against $JUDGE_REFERENCE's final layout
set -uo pipefail
checkpoint="$JUDGE_CHECKPOINT"
results="$(realpath "$RESULTS")"
reference="$(realpath "$JUDGE_REFERENCE")"
out="$results/reports/judgement_$checkpoint"
logs="$results/logs"
mkdir -p "$out" "$out/reference" "$logs"

run() {
  local log="$1"
  shift
  env "$@" > "$logs/$log.log" 2>&1 || { echo "tree-judgement: $log failed, log in $logs/$log.log"; tail -20 "$logs/$log.log"; exit 1; }
}

# Setup by class, skew, hold buffers
run judge_classes RESULTS_DIR="$results" CLASS_CHECKPOINT="$checkpoint" $PNR_RUN scripts/path_classes.tcl
cp "$results/reports/path_classes_$checkpoint.txt" "$out/classes.txt"
# The SRAM taps are trimmed on the routes, so the clock report's offset limit may fail here and is
# only read.
rm -f "$results/reports/clock_report_ss.txt"
RESULTS_DIR="$results" CLOCK_CORNER=ss CLOCK_CHECKPOINT="$checkpoint" $PNR_RUN scripts/clock_report.tcl > "$logs/judge_clock.log" 2>&1
cp "$results/reports/clock_report_ss.txt" "$out/clock_ss.txt" || { echo "tree-judgement: no clock report"; exit 1; }
run judge_hold RESULTS_DIR="$results" HOLD_CHECKPOINT="$checkpoint" $PNR_RUN scripts/hold_buffers.tcl
cp "$results/reports/hold_buffers_$checkpoint.txt" "$out/hold_buffers.txt"

# Region areas at placement and at the checkpoint
for stage in 4_place "$checkpoint"; do
  run judge_utilization RESULTS_DIR="$results" UTILIZATION_CHECKPOINT="$stage" $PNR_RUN scripts/utilization.tcl
  cp "$results/reports/utilization.txt" "$out/utilization_$stage.txt"
done

# Cell power of both layouts at the IR estimate's activity
run judge_power RESULTS_DIR="$results" REPORTS_DIR="$out" POWER_CHECKPOINT="$checkpoint" $PNR_RUN scripts/power_estimate.tcl
if [ ! -s "$out/reference/power_estimate_final.txt" ]; then
  run judge_power_reference RESULTS_DIR="$reference" REPORTS_DIR="$out/reference" POWER_CHECKPOINT=final \
    $PNR_RUN scripts/power_estimate.tcl
fi
power=$(sed -n '1s/.*cells \([0-9.]*\) mW$/\1/p' "$out/power_estimate_$checkpoint.txt")
reference_power=$(sed -n '1s/.*cells \([0-9.]*\) mW$/\1/p' "$out/reference/power_estimate_final.txt")
[ -n "$power" ] && [ -n "$reference_power" ] || { echo "tree-judgement: no cell power read"; exit 1; }

# Static IR at the root's leaves and the front-end cells. The estimate spreads a fixed cell power,
# so this layout's is scaled by its power estimate against the reference's, and more power shows
# as more drop.
groups='root leaves=clkbuf_leaf_*_clock_trunk;front-end cells=g_port* u_arbiter* u_response*'
cell_mw=$(awk -v p="$power" -v r="$reference_power" 'BEGIN { printf "%.3f", 9.10 * p / r }')
run judge_ir RESULTS_DIR="$results" REPORTS_DIR="$out" IR_CHECKPOINT="$checkpoint" IR_GROUPS="$groups" \
  IR_CELL_MW="$cell_mw" $PNR_RUN scripts/static_ir.tcl
if [ ! -s "$out/reference/static_ir_final.txt" ]; then
  run judge_ir_reference RESULTS_DIR="$reference" REPORTS_DIR="$out/reference" IR_CHECKPOINT=final IR_GROUPS="$groups" \
    $PNR_RUN scripts/static_ir.tcl
fi

# Summary
{
  echo "tree-stage judgement of $results at $checkpoint against $reference at final"
  sed -n '2p' "$out/classes.txt"
  sed -n '/^class/,/^scan_en/p' "$out/classes.txt"
  grep -iE 'skew|insertion' "$out/clock_ss.txt" | head -4
  head -3 "$out/hold_buffers.txt"
  echo "cell power estimate: $power mW here, $reference_power mW on the reference (IR cell power $cell_mw mW)"
  echo "tree stage against placement: $(python3 scripts/cell_changes.py "$results/4_place.def" "$results/$checkpoint.def")"
  echo "region cell area added since placement (um2):"
  paste <(sed -n '/^region/,$p' "$out/utilization_4_place.txt") <(sed -n '/^region/,$p' "$out/utilization_$checkpoint.txt") |
    awk -F'\t' 'NR > 1 { split($1, a, /  +/); split($2, b, /  +/); printf "  %-18s %8.1f -> %8.1f  (+%.1f), density %s\n", a[1], a[2], b[2], b[2] - a[2], b[5] }'
  echo "static IR, this layout:"
  grep -E '^(VDD|VSS)  (block|front end|clock root|root leaves|front-end cells) ' "$out/static_ir_$checkpoint.txt"
  echo "static IR, reference:"
  grep -E '^(VDD|VSS)  (block|front end|clock root|root leaves|front-end cells) ' "$out/reference/static_ir_final.txt"
} > "$out/summary.txt"
cat "$out/summary.txt"
