#!/bin/bash
# usage: SIMULATOR="command" IRQ_CONFIG_CORNER=slow|fast|functional IRQ_CONFIG_REVISION=16'hXXXX
#        [SIM_DELAYS="options" IRQ_CONFIG_SDF=FILE] scripts/irq_config_check.sh [TOP_NETLIST LANE_NETLIST]
# SIM_DELAYS holds the simulator's options that annotate IRQ_CONFIG_SDF, and the functional corner runs without them
set -u
cd "$(dirname "$0")/.."

top_netlist=${1:-build/signoff/calendula_rev1301/layout/final.v}
lane_netlist=${2:-build/signoff/tracker_lane/layout/final.v}
work=${IRQ_CONFIG_BUILD:-build/irq_config_check/run}
corner=${IRQ_CONFIG_CORNER:-}
delays=${SIM_DELAYS:-}
sdf=${IRQ_CONFIG_SDF:-}
limit=${IRQ_CONFIG_TIMEOUT:-900}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

fail() {
  echo "FAIL: ${corner:-no corner}: $1"
  echo "IRQ_CFG check failed"
  exit 1
}

# inputs
[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR names no simulator command"
case "$corner" in
  slow|fast)
    [ -n "$delays" ] || fail "SIM_DELAYS is empty, so the $corner corner would run without delays"
    [ -n "$sdf" ] || fail "IRQ_CONFIG_SDF names no delay file for the $corner corner" ;;
  functional)
    [ -z "$delays$sdf" ] || fail "the functional corner runs without delays, but SIM_DELAYS or IRQ_CONFIG_SDF is set" ;;
  *)
    fail "IRQ_CONFIG_CORNER is '$corner', not slow, fast or functional" ;;
esac
[[ $limit =~ ^[1-9][0-9]*$ ]] || fail "IRQ_CONFIG_TIMEOUT is '$limit', not a number of seconds"
revision=${IRQ_CONFIG_REVISION:-}
[[ $revision =~ ^16\'[hH]([0-9a-fA-F]{4})$ ]] || fail "IRQ_CONFIG_REVISION is '$revision', not a 16-bit hex literal such as 16'h1301"
revision_hex=$(echo "${BASH_REMATCH[1]}" | tr 'A-F' 'a-f')
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
)
for file in "$top_netlist" "$lane_netlist" tests/irq_config_tb.sv "${models[@]}" ${sdf:+"$sdf"}; do
  [ -f "$file" ] || fail "$file does not exist"
done
mkdir -p "$work"
rm -f "$work/files.f" "$work/sim.log"

clock_period=${CLK_PERIOD:-}
[[ $clock_period =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "CLK_PERIOD is '$clock_period', not a period in ns"

# file list
{
  echo "--top-module irq_config_tb"
  echo "--timescale 1ns/1ps"
  echo "+define+CLK_PERIOD_NS=$clock_period"
  if [ "$corner" = functional ]; then
    echo "+nospecify"
    echo "+define+FUNCTIONAL"
  fi
  echo "+revision=$revision_hex"
  for file in "${models[@]}" "$lane_netlist" "$top_netlist" tests/irq_config_tb.sv; do
    readlink -f "$file"
  done
} > "$work/files.f"

# simulation
start=$(date +%s)
# shellcheck disable=SC2086
timeout --kill-after=30 "$limit" $SIMULATOR -f "$work/files.f" $delays > "$work/sim.log" 2>&1
status=$?
echo "$corner: simulated in $(( $(date +%s) - start )) s, exit $status, log $work/sim.log"
[ $status -ne 124 ] && [ $status -ne 137 ] || fail "the simulation did not end within $limit s"

# results
check_line="^IRQ_CFG check ([a-z_]+): (.*): (PASS|FAIL)$"
summary_line="^IRQ_CFG summary: ([0-9]+) checks, ([0-9]+) failed, ([0-9]+) cycles$"
declare -A result=()
failed=()
failed_checks=0
summary=""
verdict=""
while IFS= read -r line; do
  if [[ $line =~ $check_line ]]; then
    echo "$line"
    name=${BASH_REMATCH[1]}
    [ -z "${result[$name]:-}" ] || fail "check $name reported twice"
    result[$name]=${BASH_REMATCH[3]}
    if [ "${BASH_REMATCH[3]}" = FAIL ]; then
      failed+=("$name: ${BASH_REMATCH[2]}")
      failed_checks=$((failed_checks + 1))
    fi
  elif [[ $line =~ $summary_line ]]; then
    echo "$line"
    summary=$line
    [ "${BASH_REMATCH[1]}" -eq ${#result[@]} ] && [ "${BASH_REMATCH[2]}" -eq $failed_checks ] \
      || fail "the summary does not agree with the ${#result[@]} checks and $failed_checks failures reported"
  elif [[ $line =~ ^IRQ_CFG\ (PASS|FAIL)$ ]]; then
    verdict=${BASH_REMATCH[1]}
  elif [[ $line =~ ^IRQ_CFG\ ERROR\ (.*)$ ]]; then
    echo "$line"
    failed+=("${BASH_REMATCH[1]}")
  elif [[ $line == IRQ_CFG* ]]; then
    fail "unparsed line from the testbench: $line"
  fi
done < "$work/sim.log"

# verdict
checks=(id rev cfg_reset pin_reset cfg_readback pin_idle_low pin_idle_high status_set pin_asserted_high
  pin_asserted_low status_clear pin_cleared_low cfg_cleared pin_cleared_high pin_before_reset pin_in_reset
  cfg_after_reset pin_after_reset)
if [ -z "$summary" ]; then
  tail -n 5 "$work/sim.log"
  fail "the testbench ended before its summary, exit $status${failed:+, ${failed[0]}}"
fi
for name in "${checks[@]}"; do
  [ -n "${result[$name]:-}" ] || fail "no result for check $name"
done
[ ${#result[@]} -eq ${#checks[@]} ] || fail "${#result[@]} checks reported, ${#checks[@]} known"
[ ${#failed[@]} -eq 0 ] || fail "$failed_checks of ${#checks[@]} checks failed, first ${failed[0]}"
[ $status -eq 0 ] || fail "the simulator exited with $status after every check passed"
[ "$verdict" = PASS ] || fail "the testbench did not end with IRQ_CFG PASS"
echo "$corner: IRQ_CFG and irq as specified, REV 0x$revision_hex"
echo "IRQ_CFG check passed"
