#!/bin/bash
# usage: SIMULATOR="command" [SIM_DELAYS="options"] scripts/scan_shift.sh [TOP_NETLIST LANE_NETLIST]
# SIM_DELAYS holds the simulator's options that annotate the routed delays; without it the run has no delays
set -u
cd "$(dirname "$0")/.."

top_netlist=${1:-build/signoff/calendula/layout/final.v}
lane_netlist=${2:-build/signoff/tracker_lane/layout/final.v}
work=${SCAN_BUILD:-build/checks/scan_shift}
seed=${SCAN_SEED:-1}
delays=${SIM_DELAYS:-}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

fail() {
  echo "FAIL: $1"
  echo "scan shift check failed"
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
for file in "$top_netlist" "$lane_netlist" tests/scan_shift_tb.sv "${models[@]}"; do
  [ -f "$file" ] || fail "$file does not exist"
done
mkdir -p "$work"
rm -f "$work/lengths.txt"

# Chain lengths and lockup latches from the netlists. A chain that cannot be traced fails the
# check, but the shift still runs, so that the simulation's own verdict on it is seen too.
traced=1
python3 scripts/chain_lengths.py "$top_netlist" "$lane_netlist" --lengths "$work/lengths.txt" \
  > "$work/chains.log" 2>&1 || traced=0
cat "$work/chains.log"
longest=0
if [ $traced -eq 1 ]; then
  while read -r chain length; do
    [ "$length" -gt "$longest" ] && longest=$length
  done < "$work/lengths.txt"
fi
shift_cycles=$(( longest > 0 ? 3 * longest : 4500 ))

# file list
{
  echo "--top-module scan_shift_tb"
  echo "--timescale 1ns/1ps"
  if [ -z "$delays" ]; then
    echo "+nospecify"
    echo "+define+FUNCTIONAL"
  fi
  if [ $traced -eq 1 ]; then
    while read -r chain length; do
      echo "+length$chain=$length"
    done < "$work/lengths.txt"
  fi
  echo "+seed=$seed"
  echo "+shift=$shift_cycles"
  for file in "${models[@]}" "$lane_netlist" "$top_netlist" tests/scan_shift_tb.sv; do
    readlink -f "$file"
  done
} > "$work/files.f"

# simulation
start=$(date +%s)
# shellcheck disable=SC2086
$SIMULATOR -f "$work/files.f" $delays > "$work/sim.log" 2>&1
status=$?
echo "simulated in $(( $(date +%s) - start )) s, $([ -n "$delays" ] && echo "routed delays" || echo "no delays"),"\
  "exit $status, log $work/sim.log"
grep -E "^SCAN" "$work/sim.log" | head -30
[ $traced -eq 1 ] || fail "the chains cannot be traced"
[ $status -eq 0 ] || fail "the simulator exited with $status"
grep -qx "SCAN PASS" "$work/sim.log" || fail "the bench did not pass"
echo "scan shift check passed"
