#!/bin/sh
# Display unit testbenches: frame lock, output formatter, clock and reset. Exits non-zero on any failure.
# UNIT_OUT may name another build folder.
set -eu

cd "$(dirname "$0")/../../.."
out=${UNIT_OUT:-build/display/unit}
mkdir -p "$out"

status=0

# Checks the last "N passed, N failed" line of a log. Failed checks pass the run
# only when each is listed in tests/unit/known_misses.txt for its bench and
# each listed check of the bench still fails, as for the scenarios.
known=tests/unit/known_misses.txt

result() {
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1 || true)
  if [ -z "$line" ]; then
    echo "$2: no result line in $1"
    return 1
  fi
  echo "$2: $line"
  count=$(echo "$line" | sed -E 's/.* ([0-9]+) failed$/\1/')
  bench=${2%% *}
  [ -f "$known" ] || { echo "$2: $known missing"; return 1; }
  prefixes=$(grep -v '^#' "$known" | awk -F' [|] ' -v b="$bench" '$1 == b { print $2 }')
  fails=$(grep -E '^FAIL' "$1" | sed -E 's/^FAIL at cycle [0-9]+: //' || true)
  unexpected=0
  lines=0
  matched=""
  while IFS= read -r fail; do
    [ -n "$fail" ] || continue
    lines=$((lines + 1))
    listed=0
    while IFS= read -r prefix; do
      [ -n "$prefix" ] || continue
      case "$fail" in
        "$prefix"*) listed=1; matched="$matched|$prefix" ;;
      esac
    done <<EOT
$prefixes
EOT
    [ "$listed" -eq 1 ] || { echo "$2: unlisted failure: $fail"; unexpected=1; }
  done <<EOT
$fails
EOT
  [ "$lines" -eq "$count" ] || { echo "$2: $count failed but $lines FAIL lines"; unexpected=1; }
  while IFS= read -r prefix; do
    [ -n "$prefix" ] || continue
    case "$matched|" in
      *"|$prefix|"*) echo "$2: known miss: $prefix" ;;
      *) echo "$2: listed as a known miss but passes; take it off the list: $prefix"; unexpected=1 ;;
    esac
  done <<EOT
$prefixes
EOT
  [ "$unexpected" -eq 0 ]
}

verilator_run() {
  name=$1
  shift
  rm -f "$out/$name.verilator.log"
  if verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module "$name" \
       -Mdir "$out/$name" -o "$name" -j 2 "$@" > "$out/$name.build.log" 2>&1; then
    timeout 900 "$out/$name/$name" > "$out/$name.verilator.log" 2>&1 || true
    result "$out/$name.verilator.log" "$name verilator" || status=1
  else
    echo "$name verilator: build failed, see $out/$name.build.log"
    status=1
  fi
}

icarus_run() {
  name=$1
  shift
  rm -f "$out/$name.icarus.log"
  if iverilog -g2012 -o "$out/$name.vvp" -s "$name" "$@" > "$out/$name.icarus_build.log" 2>&1; then
    timeout 900 vvp -n "$out/$name.vvp" > "$out/$name.icarus.log" 2>&1 || true
    result "$out/$name.icarus.log" "$name icarus" || status=1
  else
    echo "$name icarus: build failed, see $out/$name.icarus_build.log"
    status=1
  fi
}

# The frame-lock bench runs in two halves side by side from one build, +part=1 and +part=2,
# and the two logs are judged together as one.
frame_lock_run() {
  name=tb_frame_lock
  rm -f "$out/$name.verilator.log" "$out/$name.part1.log" "$out/$name.part2.log"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module "$name" \
       -Mdir "$out/$name" -o "$name" -j 2 "$@" > "$out/$name.build.log" 2>&1; then
    echo "$name verilator: build failed, see $out/$name.build.log"
    status=1
    return
  fi
  timeout 900 "$out/$name/$name" +part=1 > "$out/$name.part1.log" 2>&1 &
  first=$!
  timeout 900 "$out/$name/$name" +part=2 > "$out/$name.part2.log" 2>&1 &
  second=$!
  wait "$first" || true
  wait "$second" || true

  passed=0
  failed=0
  for part in 1 2; do
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$name.part$part.log" | tail -n 1 || true)
    if [ -z "$line" ]; then
      echo "$name verilator: no result line in $out/$name.part$part.log"
      status=1
      return
    fi
    passed=$((passed + ${line%% *}))
    failed=$((failed + $(echo "$line" | sed -E 's/.* ([0-9]+) failed$/\1/')))
  done
  { cat "$out/$name.part1.log" "$out/$name.part2.log"; echo "$passed passed, $failed failed"; } \
    > "$out/$name.verilator.log"
  result "$out/$name.verilator.log" "$name verilator" || status=1
}

primitives="sim/primitives/DCCA.v sim/primitives/EHXPLLL.v sim/primitives/ECLKSYNCB.v sim/primitives/ECLKBRIDGECS.v sim/primitives/CLKDIVF.v sim/primitives/ODDR71B.v"

# frame lock runs about 640 million pixel clocks, so Verilator only
frame_lock_run rtl/frame_lock.sv tests/unit/display/tb_frame_lock.sv

verilator_run tb_output_formatter $primitives rtl/output_formatter.sv tests/unit/display/tb_output_formatter.sv
icarus_run tb_output_formatter $primitives rtl/output_formatter.sv tests/unit/display/tb_output_formatter.sv

verilator_run tb_clock_reset $primitives rtl/gray_pkg.sv rtl/cdc.sv rtl/clock_reset.sv tests/unit/display/tb_clock_reset.sv
icarus_run tb_clock_reset $primitives rtl/gray_pkg.sv rtl/cdc.sv rtl/clock_reset.sv tests/unit/display/tb_clock_reset.sv

exit $status
