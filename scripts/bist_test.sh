#!/bin/bash
# usage: SIMULATOR="command" [SIM_DELAYS="options"] scripts/bist_test.sh [TOP_NETLIST LANE_NETLIST]
# BIST_RUNS picks runs among pass and fault0 to fault9 (all by default); SIM_DELAYS holds the
# simulator's options that annotate the routed delays, and without it the runs have no delays
set -u
cd "$(dirname "$0")/.."

top_netlist=${1:-build/signoff/calendula/layout/final.v}
lane_netlist=${2:-build/signoff/tracker_lane/layout/final.v}
work=${BIST_BUILD:-build/test/bist}
tables=${BIST_TABLES:-doc}
runs=${BIST_RUNS:-pass fault0 fault1 fault2 fault3 fault4 fault5 fault6 fault7 fault8 fault9}
delays=${SIM_DELAYS:-}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

fail() {
  echo "FAIL: $1"
  echo "bist test failed"
  exit 1
}

# inputs
[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR names no simulator command"
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
)
for file in "$top_netlist" "$lane_netlist" "$tables/test_bist_sequence.rst" "$tables/test_bist_faults.rst" \
  tests/bist_tb.sv "${models[@]}"; do
  [ -f "$file" ] || fail "$file does not exist"
done
rm -rf "$work"
mkdir -p "$work"

# vectors, fault forces and the note's table from the one sequence table
python3 scripts/bist_sequence.py --vectors "$work/vectors" --lane-netlist "$lane_netlist" \
  --tables "$work/tables" || fail "the sequence cannot be written"
for file in test_bist_sequence.rst test_bist_faults.rst; do
  cmp -s "$work/tables/$file" "$tables/$file" \
    || fail "$tables/$file differs from the table that scripts/bist_sequence.py writes"
done

clock_period=${CLK_PERIOD:-}
[[ $clock_period =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "CLK_PERIOD is '$clock_period', not a period in ns"

# file list
{
  echo "--top-module bist_tb"
  echo "--timescale 1ns/1ps"
  echo "+define+CLK_PERIOD_NS=$clock_period"
  if [ -z "$delays" ]; then
    echo "+nospecify"
    echo "+define+FUNCTIONAL"
  fi
  echo "+incdir+$(readlink -f "$work/vectors")"
  for file in "${models[@]}" "$lane_netlist" "$top_netlist" tests/bist_tb.sv; do
    readlink -f "$file"
  done
} > "$work/files.f"

# runs
passed=0
failed=0
echo "$([ -n "$delays" ] && echo "routed delays" || echo "no delays"), logs in $work"
for run in $runs; do
  fault=$(awk -v run="$run" '$1 == run { print $2 }' "$work/vectors/runs.txt")
  if [ -z "$fault" ]; then
    echo "$run: no such run"
    failed=$((failed + 1))
    continue
  fi
  start=$(date +%s)
  # shellcheck disable=SC2086
  $SIMULATOR -f "$work/files.f" $delays "+vectors=$(readlink -f "$work/vectors/$run.hex")" "+fault=$fault" \
    > "$work/$run.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  summary=$(grep -m 1 "^BIST summary" "$work/$run.log" | sed 's/^BIST summary: //')
  if [ $status -eq 0 ] && grep -qx "BIST PASS" "$work/$run.log"; then
    passed=$((passed + 1))
    printf '%-7s PASS %4d s  %s\n' "$run" "$seconds" "$summary"
  else
    failed=$((failed + 1))
    printf '%-7s FAIL %4d s  exit %d  %s\n' "$run" "$seconds" "$status" "${summary:-no summary}"
    grep -m 8 "BIST ERROR" "$work/$run.log"
    grep -q "^BIST" "$work/$run.log" || tail -n 5 "$work/$run.log"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ] || fail "$failed of $((passed + failed)) runs failed"
echo "bist test passed"
