#!/bin/bash
# usage: tests/reset_check.sh [+define+NAME ...] [REPLACEMENT.sv ...]
# a replacement file stands in for the design file of the same name
set -u
cd "$(dirname "$0")/.."

build=${RESET_CHECK_BUILD:-build/reset_check}
seed=${RESET_CHECK_SEED:-1}
defines=()
replacements=()
for argument in "$@"; do
  case "$argument" in
    +define+*) defines+=("$argument") ;;
    *) replacements+=("$(realpath "$argument")") ;;
  esac
done

# file list: the design and kit models of the chip testbench, then this bench
mkdir -p "$build"
list="$build/files.f"
: > "$list"
while read -r line; do
  case "$line" in
    ""|tb/*) continue ;;
  esac
  line=${line//\$PDK_ROOT/$PDK_ROOT}
  for replacement in "${replacements[@]}"; do
    if [ "$(basename "$replacement")" = "$(basename "$line")" ]; then
      line=$replacement
    fi
  done
  echo "$line" >> "$list"
done < tb/sim.f
echo tests/reset_check_tb.sv >> "$list"

# the four-state simulator's command comes from the tool layer (make passes SIMULATOR)
if [ -z "${SIMULATOR:-}" ]; then
  echo "SIMULATOR names no four-state simulator"
  echo "0 passed, 1 failed"
  exit 1
fi
$SIMULATOR -f "$list" "${defines[@]}" -nospecify --top reset_check_tb --seed "$seed" \
  > "$build/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|lane reset)' "$build/sim.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -n 1)
if [ -z "$summary" ]; then
  tail -n 20 "$build/sim.log"
  summary="0 passed, 1 failed"
  status=1
fi
echo "$summary"
case "$summary" in
  *" 0 failed") ;;
  *) status=1 ;;
esac
exit $status
