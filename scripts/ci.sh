#!/usr/bin/env bash
# CI checks: quick ones first, then the long ones side by side, then one total
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/results
rm -rf "$results"
mkdir -p "$results"

# A step that prints its own "N passed, N failed" line is counted from that
# line; any other step counts as one check. A step whose line is missing fails.
run_step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$results/$name.log" 2>&1
  local status=$?
  echo "$status $((SECONDS - start))" > "$results/$name.status"
}

summarize_step() {
  local name=$1 counted=$2
  read -r status seconds < "$results/$name.status"
  local line passed failed
  if [ "$counted" = yes ]; then
    line=$(grep -E '(^|: )[0-9]+ passed, [0-9]+ failed' "$results/$name.log" | tail -1)
    if [ -z "$line" ]; then
      passed=0
      failed=1
      status=1
      echo "ci: $name printed no result line"
    else
      passed=$(echo "$line" | grep -oE '[0-9]+ passed' | grep -oE '[0-9]+')
      failed=$(echo "$line" | grep -oE '[0-9]+ failed' | grep -oE '[0-9]+')
    fi
    if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
      failed=1
    fi
  else
    if [ "$status" -eq 0 ]; then passed=1; failed=0; else passed=0; failed=1; fi
  fi
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
  if [ "$status" -eq 0 ]; then verdict=pass; else verdict=FAIL; overall=1; fi
  printf 'ci: %-12s %-4s %4d s  (%d passed, %d failed)\n' "$name" "$verdict" "$seconds" "$passed" "$failed"
  if [ "$status" -ne 0 ]; then
    tail -40 "$results/$name.log" | sed "s/^/  $name| /"
  fi
}

total_passed=0
total_failed=0
overall=0

for step in lint pins flow-checks budget; do
  run_step "$step" make --no-print-directory "$step"
done

# The unit sizes need syntheses of their own, which run beside the long
# steps. The check then waits for pack-check, because it also reads the
# flattened netlist that pack-check synthesizes and must not build it twice.
unit_sizes() {
  make --no-print-directory sizes-synth || return 1
  while [ ! -f "$results/pack-check.status" ]; do sleep 5; done
  make --no-print-directory unit-sizes
}

run_step unit make --no-print-directory unit &
run_step faults make --no-print-directory faults &
run_step scenarios make --no-print-directory scenarios &
run_step pack-check make --no-print-directory pack-check &
run_step unit-sizes unit_sizes &
run_step xcheck tests/xcheck/run.sh --short &
run_step xcheck-plant tests/xcheck/run.sh --plant &
wait

summarize_step lint no
summarize_step pins no
summarize_step flow-checks no
summarize_step budget yes
summarize_step unit yes
summarize_step faults yes
summarize_step scenarios yes
summarize_step pack-check no
summarize_step unit-sizes no
summarize_step xcheck yes
summarize_step xcheck-plant no

echo "ci: logs in $results"
echo "$total_passed passed, $total_failed failed"
exit "$overall"
