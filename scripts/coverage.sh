#!/usr/bin/env bash
# RTL line coverage of the top-level scenarios, built with Verilator's line coverage
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/cov
rm -rf "$out"
mkdir -p "$out/runs"
mapfile -t sources < <(grep -v '^\s*$' rtl/files.f)

verilator --binary --timing -j 4 --timescale 1ps/1ps -O2 --coverage-line \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Irtl -Irtl/gen \
  --top-module tb_top --Mdir "$out/obj" -o tb_top \
  tests/tb/tb_pkg.sv "${sources[@]}" sim/primitives/*.v \
  tests/tb/tb_link_source.sv tests/tb/tb_spi_host.sv tests/tb/tb_lvds_monitor.sv tests/tb/tb_top.sv \
  > "$out/build.log" 2>&1 || { echo "coverage: build failed ($out/build.log)"; exit 1; }

# The scenarios run COVERAGE_JOBS at a time (the number of cores unless set),
# each within COVERAGE_TIMEOUT seconds. A scenario that stops on a failed check
# writes no coverage, so only passing scenarios count, and a failing one must be
# a known miss of tests/known_misses.txt. A time-out, a crash or an unlisted
# failure fails the check, and every scenario without coverage is named.
jobs="${COVERAGE_JOBS:-$(nproc)}"
limit="${COVERAGE_TIMEOUT:-3600}"
run_one() {
  local file="$1" name
  name=$(basename "$file" .scn)
  mkdir -p "$out/runs/$name"
  timeout "$limit" "$out/obj/tb_top" "+scenario=$file" "+verilator+coverage+file+$out/runs/$name/coverage.dat" \
    > "$out/runs/$name/run.log" 2>&1
  echo $? > "$out/runs/$name/rc"
}
scenarios=(tests/cases/*.scn)
running=0
for file in "${scenarios[@]}"; do
  run_one "$file" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

mapfile -t known < <(grep -v '^\s*#' tests/known_misses.txt 2>/dev/null | grep -v '^\s*$' | cut -d: -f1)
bad=0
for file in "${scenarios[@]}"; do
  name=$(basename "$file" .scn)
  [ -f "$out/runs/$name/coverage.dat" ] && continue
  rc=$(cat "$out/runs/$name/rc" 2>/dev/null || echo none)
  listed=0
  for miss in "${known[@]}"; do [ "$miss" = "$name" ] && listed=1; done
  if [ "$rc" = "124" ]; then
    echo "coverage: $name: time-out after $limit s, no coverage"
    bad=$((bad + 1))
  elif grep -q "TB FAIL" "$out/runs/$name/run.log" && [ "$listed" -eq 1 ]; then
    echo "coverage: $name: known miss, failed and wrote no coverage"
  elif grep -q "TB FAIL" "$out/runs/$name/run.log"; then
    echo "coverage: $name: failed, not a known miss, no coverage"
    bad=$((bad + 1))
  else
    echo "coverage: $name: ended without a result (exit $rc), no coverage"
    bad=$((bad + 1))
  fi
done

data=("$out"/runs/*/coverage.dat)
[ -e "${data[0]}" ] || { echo "coverage: no scenario wrote coverage"; exit 1; }
echo "coverage: ${#data[@]} of ${#scenarios[@]} scenarios wrote coverage"
[ "$bad" -eq 0 ] || { echo "coverage: FAIL, $bad scenarios ended by a time-out, a crash or an unlisted failure"; exit 1; }
verilator_coverage --write-info "$out/merged.info" "${data[@]}" > /dev/null || { echo "coverage: merge failed"; exit 1; }
python3 scripts/coverage_summary.py "$out/merged.info" 90
