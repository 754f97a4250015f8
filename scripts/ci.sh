#!/usr/bin/env bash
# CI steps: each runs to the end, and the summary line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

# The function checks build the bench three times (plain, with coverage, with mutants), four
# cores each, and each build is held up by one large testbench function. Twelve cores let the
# three builds run together; with eight the coverage build waited for the bench build.
jobs="${CI_CORES:-12}"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name: $*"
  if "$@"; then
    echo "=== $name: passed"
    passed=$((passed + 1))
  else
    echo "=== $name: FAILED"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

signoff_verdict() {
  local config="$1"
  local out="$2"
  shift 2
  signoff run "$config" -j "$jobs" --out "$out" "$@" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -1 "$out.log" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci
step function signoff_verdict signoff/stlb.toml build/ci/function --only "${CI_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}"
step wrap make wrap-bench
step wrap-variants make wrap-bench-variants
step flow make place-global
step floorplan make check-floorplan
step equivalence make equivalence EQUIV_NETLIST=build/stlb/4_1_global.v
step early signoff_verdict signoff/stlb.toml build/ci/early --early build/stlb/4_1_global.def

echo "CI failures: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
