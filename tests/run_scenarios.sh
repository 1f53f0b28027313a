#!/usr/bin/env bash
# Builds the top-level testbench once and runs the scenarios of tests/cases in parallel
#
# usage: tests/run_scenarios.sh [-j N] [--timeout SECONDS] [--stub] [--break] [--coverage] [--plusarg ARG] [scenario ...]
#   --stub   build against the behavioural stand-in in tests/tb/stub instead of rtl/files.f
#   --break  run with each scenario's broken expectation; a scenario then passes only
#            when the testbench reports a failed check
#   --coverage  build with Verilator's line coverage, and have each run write
#            DIR/coverage/NAME.dat (default folder build/tb/cov)
#   --plusarg  pass a diagnostic plusarg to every run (+lvds_mirror, +latency_tolerance=N)
#   --out DIR  build and log folder (default build/tb/rtl or build/tb/stub)
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=8
limit=600
stub=0
broken=0
coverage=0
names=()
extra=()
out_dir=
while [ $# -gt 0 ]; do
  case "$1" in
    -j) jobs="$2"; shift 2 ;;
    --timeout) limit="$2"; shift 2 ;;
    --stub) stub=1; shift ;;
    --break) broken=1; shift ;;
    --coverage) coverage=1; shift ;;
    --plusarg) extra+=("$2"); shift 2 ;;
    --out) out_dir="$2"; shift 2 ;;
    -*) echo "run_scenarios: unknown option $1"; exit 2 ;;
    *) names+=("$1"); shift ;;
  esac
done

if [ ${#names[@]} -eq 0 ]; then
  for file in tests/cases/*.scn; do
    [ -e "$file" ] && names+=("$(basename "$file" .scn)")
  done
fi
if [ ${#names[@]} -eq 0 ]; then
  echo "run_scenarios: no scenario in tests/cases"
  echo "0 passed, 1 failed"
  exit 1
fi

# build
defines=()
build_flags=()
if [ "$stub" -eq 1 ]; then
  out=build/tb/stub
  sources=(tests/tb/stub/vashon_top_stub.sv)
  defines=(-DTB_NO_RTL_PROBES)
else
  out=build/tb/rtl
  if [ ! -f rtl/files.f ]; then
    echo "run_scenarios: rtl/files.f is missing"
    echo "0 passed, ${#names[@]} failed"
    exit 1
  fi
  mapfile -t sources < <(grep -v '^\s*$' rtl/files.f)
  sources+=(sim/primitives/*.v)
fi
if [ "$coverage" -eq 1 ]; then
  [ "$stub" -eq 1 ] && out=build/tb/cov-stub || out=build/tb/cov
  build_flags=(--coverage-line)
fi
[ -n "$out_dir" ] && out="$out_dir"
mkdir -p "$out/logs"
[ "$coverage" -eq 1 ] && mkdir -p "$out/coverage"
testbench=(tests/tb/tb_pkg.sv tests/tb/tb_link_source.sv tests/tb/tb_spi_host.sv
           tests/tb/tb_lvds_monitor.sv tests/tb/tb_top.sv)

# The build is skipped when the binary is newer than every source.
binary="$out/obj/tb_top"
stale=1
if [ -x "$binary" ]; then
  stale=0
  for file in "${testbench[@]}" "${sources[@]}" rtl/files.f; do
    [ "$file" -nt "$binary" ] && stale=1
  done
fi
if [ "$stale" -eq 1 ]; then
  echo "run_scenarios: building $out"
  if ! verilator --binary --timing -j 2 --timescale 1ps/1ps -O2 "${build_flags[@]}" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
        -Irtl -Irtl/gen --top-module tb_top --Mdir "$out/obj" -o tb_top "${defines[@]}" \
        "${testbench[@]:0:1}" "${sources[@]}" "${testbench[@]:1}" > "$out/build.log" 2>&1; then
    tail -30 "$out/build.log"
    echo "run_scenarios: build failed ($out/build.log)"
    echo "0 passed, ${#names[@]} failed"
    exit 1
  fi
fi

# run
run_one() {
  local name="$1"
  local log="$out/logs/$name.log"
  mkdir -p "$(dirname "$log")"
  local args=("+scenario=tests/cases/$name.scn")
  [ "$broken" -eq 1 ] && args+=("+break")
  [ "$coverage" -eq 1 ] && args+=("+verilator+coverage+file+$out/coverage/$name.dat")
  args+=("${extra[@]}")
  local start end code verdict
  start=$(date +%s)
  if [ ! -f "tests/cases/$name.scn" ]; then
    echo "no such scenario" > "$log"
    code=127
  else
    timeout "$limit" "$out/obj/tb_top" "${args[@]}" > "$log" 2>&1
    code=$?
  fi
  end=$(date +%s)
  if [ "$code" -eq 124 ]; then
    verdict="time-out"
  elif [ "$broken" -eq 0 ] && [ "$code" -eq 0 ] && grep -q "^TB PASS" "$log"; then
    verdict="pass"
  elif [ "$broken" -eq 1 ] && [ "$code" -ne 0 ] && grep -q "TB FAIL" "$log" && grep -q "ERROR" "$log"; then
    verdict="pass"
  elif grep -q "TB FAIL" "$log"; then
    verdict="fail"
  else
    verdict="crash"
  fi
  echo "$name $verdict $((end - start))" > "$out/logs/$name.result"
}

rm -f "$out"/logs/*.result
running=0
for name in "${names[@]}"; do
  run_one "$name" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

passed=0
failed=0
for name in "${names[@]}"; do
  result="$out/logs/$name.result"
  if [ ! -f "$result" ]; then
    echo "$name: no result"
    failed=$((failed + 1))
    continue
  fi
  read -r _ verdict seconds < "$result"
  if [ "$verdict" = "pass" ]; then
    passed=$((passed + 1))
    echo "$name: pass (${seconds} s)"
  else
    failed=$((failed + 1))
    echo "$name: $verdict (${seconds} s, $out/logs/$name.log)"
    grep -m 3 -E "ERROR|TB FAIL|%Error" "$out/logs/$name.log" | sed 's/^/    /'
  fi
done
# Known misses are failing scenarios listed with their reason in
# tests/known_misses.txt and in the README. They still count as failed. The run
# passes only when the failures are exactly the listed misses, so a new failure
# and a listed miss that now passes both fail it. A listed miss must fail its
# checks: a time-out or a crash of it fails the run too.
unexpected=0
if [ "$broken" -eq 0 ] && [ -f tests/known_misses.txt ]; then
  mapfile -t known < <(grep -v '^\s*#' tests/known_misses.txt | grep -v '^\s*$' | cut -d: -f1)
else
  known=()
fi
for name in "${names[@]}"; do
  verdict=fail
  [ -f "$out/logs/$name.result" ] && read -r _ verdict _ < "$out/logs/$name.result"
  listed=0
  for miss in "${known[@]}"; do [ "$miss" = "$name" ] && listed=1; done
  if [ "$verdict" = "fail" ] && [ "$listed" -eq 1 ]; then
    echo "$name: known miss, $(grep "^$name:" tests/known_misses.txt | cut -d: -f2- | sed 's/^ *//')"
  elif [ "$verdict" != "pass" ]; then
    unexpected=$((unexpected + 1))
  elif [ "$listed" -eq 1 ]; then
    echo "$name: listed as a known miss but passes; take it off the list"
    unexpected=$((unexpected + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$unexpected" -eq 0 ]
