#!/bin/sh
# Lane unit test

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/lane
dut=
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --dut) dut=$(cd "$(dirname "$2")" && pwd)/$(basename "$2"); shift 2 ;;
    --build) mkdir -p "$2"; build=$(cd "$2" && pwd); shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) echo "usage: run.sh [--dut FILE] [--build DIR] [--seed N]" >&2; exit 2 ;;
  esac
done
mkdir -p "$build"

# Write the commands and expected words from the reference model
if ! python3 "$root/tests/unit/lane/gen_vectors.py" --out "$build" --seed "$seed"; then
  echo "lane unit: the reference model did not run"
  echo "lane: 0 passed, 1 failed"
  exit 1
fi

# Take the file list as committed, or with another lane.sv in its place
list=$build/files.f
sed "s|^|$root/|" "$root/tests/unit/lane/FILES.f" > "$list"
if [ -n "$dut" ]; then
  sed -i "s|^$root/rtl/lane.sv\$|$dut|" "$list"
  echo "lane unit: testing $dut"
fi

passed=0
failed=0

log=$build/sim.log
"$root/tools/run_sim.sh" --build "$build" --top lane_tb --seed "$seed" --timescale 1ns/1ps -f "$list" \
  "+commands=$build/commands.txt" > "$log" 2>&1
status=$?
grep '^lane_tb: job\|^lane_tb: [0-9]* jobs' "$log" | sed 's/^/  /'

# count the run only if the simulator exited cleanly and the bench said PASS
if [ $status -eq 0 ] && grep -q '^lane_tb: PASS$' "$log"; then
  passed=$((passed + 1))
  echo "lane unit: pass"
else
  failed=$((failed + 1))
  echo "lane unit: FAIL (exit $status, log $log)"
  grep -m 5 -i 'error' "$log" | sed 's/^/  /'
fi

# Start from four arbitrary states with the reset low: no schedule check may fire
start_list=$build/start_files.f
sed "s|/tests/unit/lane/lane_tb.sv\$|/tests/unit/lane/lane_start_tb.sv|" "$list" > "$start_list"
for start in 1 2 3 4; do
  log=$build/start$start.log
  "$root/tools/run_sim.sh" --build "$build" --top lane_start_tb --seed "$start" --timescale 1ns/1ps \
    -f "$start_list" "+start_seed=$start" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q '^lane_start_tb: PASS$' "$log"; then
    passed=$((passed + 1))
    echo "lane start $start: pass ($(grep -o '[0-9]* of [0-9]* cycles' "$log") with a request)"
  else
    failed=$((failed + 1))
    echo "lane start $start: FAIL (exit $status, log $log)"
    grep -m 3 -i 'error\|lane_start_tb:' "$log" | sed 's/^/  /'
  fi
done

echo "lane: $passed passed, $failed failed"
[ $failed -eq 0 ]
