#!/bin/sh
# Line-store unit testbench on Verilator. Exits non-zero unless every case passes.
set -u

cd "$(dirname "$0")/../../.."
out=build/slot/unit
mkdir -p "$out"
rm -f "$out/sim.log"

sources="rtl/gray_pkg.sv rtl/cdc.sv rtl/record_fifo.sv rtl/line_store.sv tests/unit/slot/tb_line_store.sv"

if ! verilator --binary --timing --timescale 1ps/1ps -Wno-fatal --top-module tb_line_store \
     -Mdir "$out/verilator" -o tb_line_store -j 2 $sources > "$out/build.log" 2>&1; then
  echo "slot: Verilator build failed, see $out/build.log"
  exit 1
fi

timeout 600 "$out/verilator/tb_line_store" > "$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"
[ $status -eq 0 ] || { echo "slot: simulation exited with $status"; exit 1; }

result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -n 1)
[ -n "$result" ] || { echo "slot: no result line in $out/sim.log"; exit 1; }
case "$result" in
  "0 passed, "*) echo "slot: nothing ran"; exit 1 ;;
  *" 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
