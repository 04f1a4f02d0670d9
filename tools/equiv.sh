#!/bin/bash
# equiv.sh TOP NETLIST STAGES WORK RTL...
# proves NETLIST equal to the RTL in functional mode (scan_en and test_mode held at 0)
set -euo pipefail
top=$1
netlist=$2
stages=$3
work=$4
shift 4
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
      "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib")

rm -rf "$work"
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)

# reference without the scan outputs, which only the stitched netlist drives
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
gatesyn ref --top "$top" "${lib_flags[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@" > "$work/ref.log" 2>&1

# netlist copy with the scan outputs turned into wires
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, declared = re.subn(r'\boutput\s+(\[3:0\]\s*)?scan_out\s*;', r'wire \1scan_out;', text, count=1)
text, listed = re.subn(r'\bscan_out\s*,\s*', '', text, count=1)
if declared != 1 or listed != 1:
    sys.exit("scan_out port not found in " + sys.argv[1])
open(sys.argv[2], 'w').write(text)
PY

stages=$(cd "$stages" && pwd -P)
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ['%s', '%s', '%s']\n" "${libs[@]}"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0, test_mode: 0}"
    echo "hints: ['$stages']"
    echo "threads: 4"
    echo "budget_wall_s: 1800"
    echo "report_json: 'report.json'"
    echo "log_file: 'equiv.log'"
} > "$work/job.yaml"

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep -m1 'Verdict' run.log || tail -3 run.log
exit $status
