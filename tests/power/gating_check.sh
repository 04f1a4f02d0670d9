#!/bin/bash
# usage: tests/power/gating_check.sh check|mutants
# SIMULATOR is the simulator's command from the tool layer (make passes it), GATING_BUILD the build folder
set -u
cd "$(dirname "$0")/../.."

mode=${1:-check}
build=${GATING_BUILD:-build/gating}
limit=${GATING_TIMEOUT:-300}
checker=tests/power/gating_check.sv

if [ -z "${SIMULATOR:-}" ]; then
  echo "SIMULATOR names no simulator"
  exit 1
fi
if [ -z "${PDK_ROOT:-}" ]; then
  echo "PDK_ROOT is not set"
  exit 1
fi

# design files, bench, defines and runs of the lane
mkdir -p "$build"
python3 - "$build" <<'EOF' || { echo "designs/tracker_lane.json cannot be read"; exit 1; }
import json
import sys

build = sys.argv[1]
lane = json.load(open("designs/tracker_lane.json"))
bench = lane["bench"]
defines = dict.fromkeys(lane.get("defines", []) + bench.get("defines", []))
with open(f"{build}/design.f", "w") as out:
    out.writelines(f"+define+{name}\n" for name in defines)
    out.writelines(f"{path}\n" for path in lane["files"])
with open(f"{build}/bench.f", "w") as out:
    out.writelines(f"{path}\n" for path in bench["files"])
with open(f"{build}/bench.top", "w") as out:
    out.write(bench["top"] + "\n")
with open(f"{build}/runs", "w") as out:
    for argument in bench["plusargs"]:
        name = argument.split("=", 1)[-1]
        out.write(f"{name} {argument}\n")
EOF
bench_top=$(cat "$build/bench.top")
mapfile -t lane_runs < "$build/runs"
if [ ${#lane_runs[@]} -eq 0 ]; then
  echo "the lane description lists no bench runs"
  exit 1
fi

# the kit's cell and SRAM models, as the chip bench takes them
: > "$build/models.f"
while read -r line; do
  case "$line" in
    *sg13g2_stdcell/verilog/*|*sg13g2_sram/verilog/*) ;;
    *) continue ;;
  esac
  path=${line//\$PDK_ROOT/$PDK_ROOT}
  if [ ! -f "$path" ]; then
    echo "kit model $path is missing"
    exit 1
  fi
  echo "$path" >> "$build/models.f"
done < tb/sim.f
if ! grep -q sg13g2_sram "$build/models.f"; then
  echo "tb/sim.f names no SRAM models"
  exit 1
fi

# file_list LIST [REPLACEMENT ...]: a replacement stands in for the design file of the same name
file_list() {
  local list=$1
  shift
  : > "$list"
  while read -r line; do
    for replacement in "$@"; do
      if [ "$(basename "$replacement")" = "$(basename "$line")" ]; then
        line=$replacement
      fi
    done
    echo "$line" >> "$list"
  done < "$build/design.f"
  cat "$build/models.f" "$build/bench.f" >> "$list"
  echo "$checker" >> "$list"
}

# run_one NAME LIST LOG: sets result to PASS or FAIL and prints one line
run_one() {
  local name=$1 list=$2 log=$3
  local top=$bench_top
  local arguments=()
  local start seconds status counts
  if [ "$name" = mode ]; then
    top=gating_mode_tb
  else
    for entry in "${lane_runs[@]}"; do
      if [ "${entry%% *}" = "$name" ]; then
        arguments=("${entry#* }")
      fi
    done
    if [ ${#arguments[@]} -eq 0 ]; then
      echo "$name: no such run in the lane description"
      result=FAIL
      return
    fi
  fi
  start=$(date +%s.%N)
  timeout "$limit" $SIMULATOR -f "$list" --top "$top" "${arguments[@]}" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  result=PASS
  if [ $status -ne 0 ] || ! grep -q '^GATING PASS' "$log"; then
    result=FAIL
  fi
  if [ "$name" != mode ] && [ "$(grep -E -v '^(- |GATING )' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    result=FAIL
  fi
  if [ $status -eq 124 ]; then
    echo "$name: no verdict after $limit s"
  fi
  counts=$(awk '$1 == "GATING" && $2 == "group" { printf "%s %s  ", $3, ($3 == "stopped" ? $5 "+" $7 : $5) }' "$log")
  printf '%-10s %s  %5.1f s  %s\n' "$name" "$result" "$seconds" "${counts:-no summary}"
}

case "$mode" in
  check)
    list="$build/check.f"
    file_list "$list"
    passed=0
    failed=0
    for entry in "${lane_runs[@]}" mode; do
      name=${entry%% *}
      log="$build/$name.log"
      run_one "$name" "$list" "$log"
      if [ $result = PASS ]; then
        passed=$((passed + 1))
      else
        failed=$((failed + 1))
        grep -m 5 -E '^(ERROR|BENCH ERROR|GATING FAIL)' "$log"
      fi
    done
    echo "$passed passed, $failed failed"
    [ $failed -eq 0 ]
    ;;

  mutants)
    survived=0

    # mutant NAME FILE GATE RUNS SUBSTITUTION: each run must fail with an error that names GATE.
    # The power mutants keep the function, so their bench verdict is shown beside the checker's.
    mutant() {
      local name=$1 file=$2 gate=$3 runs=$4 substitution=$5
      local folder="$build/mutants/$name"
      local copy="$folder/$(basename "$file")"
      local log seconds first
      rm -rf "$folder" && mkdir -p "$folder"
      perl -0pe "$substitution" "$file" > "$copy"
      if cmp -s "$file" "$copy"; then
        echo "$name: the substitution does not match $file"
        survived=$((survived + 1))
        return
      fi
      file_list "$folder/files.f" "$copy"
      for run in $runs; do
        log="$folder/$run.log"
        run_one "$run" "$folder/files.f" "$log" > "$folder/$run.line"
        seconds=$(awk '{ print $3 }' "$folder/$run.line")
        first=$(grep -m 1 -F "gating: $gate edge" "$log")
        if [ $result = PASS ]; then
          echo "$name/$run: passed (${seconds} s), the mutant survives"
          survived=$((survived + 1))
        elif [ -z "$first" ]; then
          echo "$name/$run: failed (${seconds} s), but no error names $gate"
          survived=$((survived + 1))
        else
          echo "$name/$run: failed as it must (${seconds} s, $(grep -m 1 -o -E '^BENCH (PASS|FAIL)' "$log" || echo no bench)," \
            "$(grep -c -F "gating: $gate edge" "$log") errors shown), first: ${first#*gating: }"
        fi
      done
    }

    # power wasted
    mutant datapath_on rtl/lane_control.sv u_clock_gate clear \
      "s/assign datapath_enable = [^;]*;/assign datapath_enable = 1'b1;/"
    mutant dout_on rtl/lane_memory_port.sv "u_memory_port.g_word[1].u_dout_gate" window \
      "s/\(word_read_done\[m\] \|\| macro_bist_en\)/(word_read_done[m] || macro_bist_en || m == 1)/"
    mutant kept_on rtl/lane_control.sv "u_control.g_kept[5].u_clock_gate" priming \
      "s/\(kept_enable && \(kept_index == 4'\(c\)\)\)/(kept_enable && (kept_index == 4'(c)) || c == 5)/;
       s/end else begin(\s*prediction\[c\] <=)/end else if (kept_enable && kept_index == 4'(c)) begin\1/"
    mutant rot_address_on rtl/lane_memory_port.sv u_memory_port.u_rot_address_gate workload \
      "s/\.enable     \(issue \|\| rot_host_go\)/.enable     (1'b1)/"
    mutant hold_on rtl/lane_hold.sv u_datapath.u_i_hold.g_line.u_clock_gate edges \
      "s/\.enable     \(load\)/.enable     (1'b1)/; s/(q\[k\] <= q\[k-1\];)/if (load) \1/g"

    # function lost
    mutant dout_no_bist rtl/lane_memory_port.sv u_memory_port.u_rot_dout_gate bist \
      "s/\(rot_read_done \|\| macro_bist_en\)/(rot_read_done)/"
    mutant rdata_no_test rtl/lane_host.sv u_host.u_rdata_gate mode \
      "s/(u_rdata_gate \(.*?\.test_enable\()test_mode/\${1}1'b0/s"

    if [ $survived -ne 0 ]; then
      echo "$survived mutant runs not caught"
      exit 1
    fi
    echo "every mutant was caught"
    ;;

  *)
    echo "usage: tests/power/gating_check.sh check|mutants"
    exit 1
    ;;
esac
