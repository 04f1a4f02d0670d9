#!/bin/bash
set -u
cd "$(dirname "$0")/.."

# slot periods 5 and 2
status=0
for count in 4 10; do
  echo "MULT_COUNT = $count"
  CALENDULA_MULT_COUNT=$count tests/run_bench.sh workload rotation || status=1
done
exit $status
