#!/bin/sh
# Link path header checks and counter snapshots. Verilator runs everything, and
# Icarus runs the same testbench with +short, a snapshot storm of 12 containers
# instead of 40. Extra arguments go to both simulations (+wrong_expectation).
set -u

cd "$(dirname "$0")/../../.."
out=build/linktests/linkcheck
mkdir -p "$out"
status=0

sources="rtl/gray_pkg.sv rtl/cdc.sv rtl/crc32_step.sv rtl/link_capture.sv rtl/fc_deframer.sv rtl/record_fifo.sv
  rtl/line_store.sv rtl/link_stats.sv rtl/link_path.sv tests/unit/common/link_model_pkg.sv
  tests/unit/linkcheck/tb_linkcheck.sv"

# The last result line decides. A missing line, a crash or a time-out fails.
result() {
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1)
  grep '^FAIL' "$1" | head -n 40
  if [ -z "$line" ]; then
    echo "$2: no result line in $1"
    status=1
    return
  fi
  echo "$2: $line"
  case "$line" in
    "0 passed, "*) status=1 ;;
    *" 0 failed") ;;
    *) status=1 ;;
  esac
}

rm -f "$out/verilator.log" "$out/icarus.log"

if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_linkcheck \
     -Mdir "$out/verilator" -o tb_linkcheck -j 2 $sources > "$out/verilator_build.log" 2>&1; then
  timeout 300 "$out/verilator/tb_linkcheck" "$@" > "$out/verilator.log" 2>&1
  result "$out/verilator.log" "linkcheck verilator"
else
  echo "linkcheck verilator: build failed, see $out/verilator_build.log"
  status=1
fi

if iverilog -g2012 -s tb_linkcheck -o "$out/tb_linkcheck.vvp" $sources > "$out/icarus_build.log" 2>&1; then
  timeout 600 vvp -n "$out/tb_linkcheck.vvp" +short "$@" > "$out/icarus.log" 2>&1
  result "$out/icarus.log" "linkcheck icarus"
else
  echo "linkcheck icarus: build failed, see $out/icarus_build.log"
  status=1
fi

exit $status
