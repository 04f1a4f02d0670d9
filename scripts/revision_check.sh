#!/bin/bash
# usage: SIMULATOR="command" REVISION_EXPECTED=16'hXXXX [SIM_DELAYS="options"] [REVISION_CORNER=name]
#        scripts/revision_check.sh [TOP_NETLIST LANE_NETLIST]
# SIM_DELAYS holds the simulator's options that annotate the routed delays, and without it the run has none
set -u
cd "$(dirname "$0")/.."

top_netlist=${1:-build/signoff/calendula/layout/final.v}
lane_netlist=${2:-build/signoff/tracker_lane/layout/final.v}
work=${REVISION_BUILD:-build/revision_check/run}
delays=${SIM_DELAYS:-}
corner=${REVISION_CORNER:-$([ -n "$delays" ] && echo "routed delays" || echo "no delays")}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

fail() {
  echo "FAIL: $corner: $1"
  echo "revision check failed"
  exit 1
}

# inputs
[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR names no simulator command"
expected=${REVISION_EXPECTED:-}
[[ $expected =~ ^16\'[hH]([0-9a-fA-F]{4})$ ]] || fail "REVISION_EXPECTED is '$expected', not a 16-bit hex literal such as 16'h1300"
expected_hex=$(echo "${BASH_REMATCH[1]}" | tr 'A-F' 'a-f')
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
)
for file in "$top_netlist" "$lane_netlist" tests/revision_tb.sv "${models[@]}"; do
  [ -f "$file" ] || fail "$file does not exist"
done
mkdir -p "$work"
rm -f "$work/files.f" "$work/sim.log"

clock_period=${CLK_PERIOD:-}
[[ $clock_period =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "CLK_PERIOD is '$clock_period', not a period in ns"

# file list
{
  echo "--top-module revision_tb"
  echo "--timescale 1ns/1ps"
  echo "+define+CLK_PERIOD_NS=$clock_period"
  if [ -z "$delays" ]; then
    echo "+nospecify"
    echo "+define+FUNCTIONAL"
  fi
  echo "+revision=$expected_hex"
  for file in "${models[@]}" "$lane_netlist" "$top_netlist" tests/revision_tb.sv; do
    readlink -f "$file"
  done
} > "$work/files.f"

# simulation
start=$(date +%s)
# shellcheck disable=SC2086
$SIMULATOR -f "$work/files.f" $delays > "$work/sim.log" 2>&1
status=$?
echo "$corner: simulated in $(( $(date +%s) - start )) s, exit $status, log $work/sim.log"
grep -E "^REVISION (read|ERROR)" "$work/sim.log"
grep -q "^REVISION" "$work/sim.log" || tail -n 5 "$work/sim.log"

# verdict
[ $status -eq 0 ] || fail "the simulator exited with $status$(grep -m 1 -E '^REVISION ERROR' "$work/sim.log" \
  | sed 's/^REVISION ERROR /, /')"
grep -q "^REVISION summary" "$work/sim.log" || fail "the bench ended before the comparison"
grep -qx "REVISION PASS" "$work/sim.log" || fail "the bench did not pass"
grep -q "^REVISION read 0x30 = 0x$expected_hex (REV), expected 0x$expected_hex$" "$work/sim.log" \
  || fail "the log does not show REV read as 0x$expected_hex"
echo "$corner: REV 0x$expected_hex as expected"
echo "revision check passed"
