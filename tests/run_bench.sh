#!/bin/bash
set -u
cd "$(dirname "$0")/.."

build=build/tb/bench${CALENDULA_MULT_COUNT:+_m$CALENDULA_MULT_COUNT}
defines=()
if [ -n "${CALENDULA_MULT_COUNT:-}" ]; then
  defines=(+define+CALENDULA_MULT_COUNT=$CALENDULA_MULT_COUNT)
fi
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload bist restart decimation rotation reset innovation registers schedule passes edges stop_race)
fi

# build
mkdir -p "$build"
tools/bench_build.sh "$build/obj" calendula_tb "${defines[@]}" -f tb/sim.f > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }

# runs
passed=0
failed=0
for run in "${runs[@]}"; do
  log="$build/$run.log"
  start=$(date +%s.%N)
  "$build/obj/Vcalendula_tb" +test=$run +period_ns=8.6956 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # the simulator appends its own report lines after the bench's last line
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-12s %s  %5.1f s  %s\n' "$run" "$result" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  if [ $result = FAIL ]; then
    grep -m 5 'BENCH ERROR' "$log"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
