#!/bin/bash
# bench_starts.sh BENCH RUN_LIST LOG: every bench run of RUN_LIST (a design.json) from each start
set -u
cd "$(dirname "$0")/.."

bench=$1
run_list=$2
log=$3
starts=("+verilator+rand+reset+1" "+verilator+rand+reset+2 +verilator+seed+1" "+verilator+rand+reset+2 +verilator+seed+2")

mapfile -t runs < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$run_list")
if [ ${#runs[@]} -eq 0 ] || [ -z "${runs[0]}" ]; then
  echo "no bench runs in $run_list"
  exit 1
fi

# a run passes on BENCH PASS as its last line, with no failure before it
: > "$log"
failed=0
for run in "${runs[@]}"; do
  for start in "${starts[@]}"; do
    out=$(timeout 120 "$bench" $run $start +period_ns=0.943 2>&1)
    status=$?
    last=$(printf '%s\n' "$out" | grep -v '^- ' | tail -1)
    first=$(printf '%s\n' "$out" | grep -m1 'BENCH FAIL\|%Error\|Assertion failed')
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ -z "$first" ]; then
      verdict=PASS
    else
      verdict="FAIL (exit $status) ${first:-$last}"
      failed=$((failed + 1))
    fi
    printf '%s %s: %s\n' "$run" "$start" "$verdict" | tee -a "$log"
  done
done
echo "bench starts: $failed of $(( ${#runs[@]} * ${#starts[@]} )) runs failed" | tee -a "$log"
[ $failed -eq 0 ]
