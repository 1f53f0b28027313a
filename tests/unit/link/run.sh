#!/bin/sh
# Link unit testbenches on Verilator and Icarus. Exits non-zero on any failure.
set -eu

cd "$(dirname "$0")/../../.."
out=build/link/unit
mkdir -p "$out"

status=0

# Looks for the final result line and fails when it is missing or counts a failure.
result() {
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1 || true)
  if [ -z "$line" ]; then
    echo "$2: no result line in $1"
    status=1
    return
  fi
  echo "$2: $line"
  case "$line" in
    *" 0 failed") ;;
    *) status=1 ;;
  esac
}

bench() {
  top=$1
  shift
  rm -f "$out/$top.verilator.log" "$out/$top.icarus.log"

  if verilator --binary --timing -Wno-fatal --top-module "$top" \
       -Mdir "$out/$top.obj" -o "$top" -j 2 "$@" > "$out/$top.verilator_build.log" 2>&1; then
    "$out/$top.obj/$top" > "$out/$top.verilator.log" 2>&1 || true
    result "$out/$top.verilator.log" "$top verilator"
  else
    echo "$top verilator: build failed, see $out/$top.verilator_build.log"
    status=1
  fi

  if iverilog -g2012 -o "$out/$top.vvp" -s "$top" "$@" > "$out/$top.icarus_build.log" 2>&1; then
    vvp -n "$out/$top.vvp" > "$out/$top.icarus.log" 2>&1 || true
    result "$out/$top.icarus.log" "$top icarus"
  else
    echo "$top icarus: build failed, see $out/$top.icarus_build.log"
    status=1
  fi
}

bench tb_link_rx rtl/gray_pkg.sv rtl/cdc.sv rtl/crc32_step.sv rtl/link_capture.sv rtl/fc_deframer.sv \
  tests/unit/common/link_model_pkg.sv tests/unit/link/tb_link_rx.sv
bench tb_link_monitor rtl/gray_pkg.sv rtl/cdc.sv rtl/link_clock_monitor.sv rtl/link_stats.sv \
  tests/unit/link/tb_link_monitor.sv

exit $status
