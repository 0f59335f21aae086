#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_bench.sh : every testbench run in both simulators
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

build=build/bench
period_ns=1.111
run_limit_s=60
budget_s=40
max_runs=12
simulate=${SIMULATE:-tools/simulate.sh}
extra_plusargs=("$@")
mkdir -p "$build/verilator" "$build/simulator"

# ============================================================================
# Runs and sources
# ============================================================================

mapfile -t runs < <(grep -v '^[[:space:]]*$' tb/runs.txt)
if (( ${#runs[@]} == 0 || ${#runs[@]} > max_runs )); then
  echo "FAIL: tb/runs.txt holds ${#runs[@]} runs, allowed 1 to $max_runs"
  exit 1
fi

sources=$build/sources.f
{
  echo "+incdir+rtl"
  ls rtl/*.v tb/models/*.v
  echo tb/efu_tb.sv
} > "$sources"

# A run passes when the bench's last line is BENCH PASS and nothing failed.
# Verilator closes with lines that start with "- ", which are skipped.
check_log() {
  local log=$1
  local status=$2
  local last
  last=$(grep -v -e '^- ' -e '^[[:space:]]*$' "$log" | tail -n 1)
  [[ $status -eq 0 && $last == "BENCH PASS" ]] &&
    ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"
}

failures=0
report=()

run_all() {
  local label=$1
  shift
  local total=0
  local line name log status start milliseconds verdict
  for line in "${runs[@]}"; do
    name=$(echo "$line" | sed -e 's/^[[:space:]]*+//' -e 's/[[:space:]][[:space:]]*+/,/g' -e 's/[[:space:]]*$//')
    log=$build/$label/$name.log
    start=$(date +%s%N)
    # shellcheck disable=SC2086
    timeout "$run_limit_s" "$@" $line "${extra_plusargs[@]}" "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
    milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
    total=$((total + milliseconds))
    if check_log "$log" "$status"; then
      verdict=PASS
    else
      verdict=FAIL
      failures=$((failures + 1))
    fi
    report+=("$(printf '%-10s %-50s %-5s %4d.%02d s  %s' "$label" "$name" "$verdict" \
      $((milliseconds / 1000)) $((milliseconds % 1000 / 10)) \
      "$(grep -m1 'BENCH FAIL' "$log" | cut -c1-160)")")
  done
  report+=("$(printf '%-10s %-50s %-5s %4d.%02d s' "$label" "all runs" "" \
    $((total / 1000)) $((total % 1000 / 10)))")
  if [[ $label == verilator ]] && (( total > budget_s * 1000 )); then
    report+=("verilator  runs take longer than the $budget_s s budget")
    failures=$((failures + 1))
  fi
}

# ============================================================================
# Verilator
# ============================================================================

if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
     --top-module efu_tb -f "$sources" -Mdir "$build/verilator/obj" \
     > "$build/verilator/build.log" 2>&1; then
  run_all verilator "$build/verilator/obj/Vefu_tb"
else
  report+=("verilator  build failed, see $build/verilator/build.log")
  failures=$((failures + 1))
fi

# ============================================================================
# Simulator
# ============================================================================

# The simulator's own command lives in tools/, which maps
# "SOURCES TOP PLUSARGS..." onto it.
if [[ -x $simulate ]]; then
  run_all simulator "$simulate" "$sources" efu_tb
else
  report+=("simulator  no simulator hook at $simulate")
  failures=$((failures + 1))
fi

# ============================================================================
# Verdict
# ============================================================================

printf '%s\n' "${report[@]}"
grep -h '^FIGURE' "$build"/verilator/*.log 2>/dev/null | sort | uniq -c
if (( failures > 0 )); then
  echo "BENCH RUNS FAIL ($failures)"
  exit 1
fi
echo "BENCH RUNS PASS"
