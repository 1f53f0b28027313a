#!/usr/bin/env bash
# RTL line coverage of the top-level scenarios, built with Verilator's line coverage
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/cov
rm -rf "$out"

# The scenarios run one per core (COVERAGE_JOBS), each within COVERAGE_TIMEOUT
# seconds, through the scenario runner, whose verdicts judge them: a time-out,
# a crash or a failure that is not a known miss of tests/known_misses.txt fails
# the check. A scenario that stops on a failed check writes no coverage, so only
# passing scenarios count.
tests/run_scenarios.sh --coverage --out "$out" -j "${COVERAGE_JOBS:-$(nproc)}" \
  --timeout "${COVERAGE_TIMEOUT:-3600}" || { echo "coverage: FAIL, the scenarios did not pass as listed"; exit 1; }

data=("$out"/coverage/*.dat)
[ -e "${data[0]}" ] || { echo "coverage: no scenario wrote coverage"; exit 1; }
scenarios=(tests/cases/*.scn)
echo "coverage: ${#data[@]} of ${#scenarios[@]} scenarios wrote coverage"
verilator_coverage --write-info "$out/merged.info" "${data[@]}" > /dev/null || { echo "coverage: merge failed"; exit 1; }
python3 scripts/coverage_summary.py "$out/merged.info" 90
