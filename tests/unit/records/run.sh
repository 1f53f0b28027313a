#!/bin/sh
# Register-domain link registers, snapshots and link-port record limits. Verilator
# runs everything, the three log windows (about 75 ms) included. Icarus runs the
# same testbench with +short, which leaves out the window test because it would
# take too long there and sweeps the snapshot timing in coarser steps. Extra
# arguments go to both simulations. The skew snapshot unit and the link counter
# unit alone run in both simulators too. UNIT_OUT may name another build folder.
set -u

cd "$(dirname "$0")/../../.."
out=${UNIT_OUT:-build/linktests/records}
mkdir -p "$out"
status=0

sources="rtl/gray_pkg.sv rtl/cdc.sv rtl/spi_port.sv rtl/reg_bank.sv rtl/event_log.sv rtl/link_reset_ctrl.sv
  rtl/reg_domain.sv rtl/copy_skew_stats.sv tests/unit/records/tb_records.sv"

# The last result line decides. A missing line, a crash or a time-out fails.
result() {
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1)
  grep -E '^FAIL|note:' "$1" | head -n 40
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

rm -f "$out/verilator.log" "$out/icarus.log" "$out/skew_verilator.log" "$out/skew_icarus.log" \
  "$out/counters_verilator.log" "$out/counters_icarus.log"

if verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_records \
     -Itests/unit/common -Mdir "$out/verilator" -o tb_records -j 2 $sources > "$out/verilator_build.log" 2>&1; then
  timeout 600 "$out/verilator/tb_records" "$@" > "$out/verilator.log" 2>&1
  result "$out/verilator.log" "records verilator"
else
  echo "records verilator: build failed, see $out/verilator_build.log"
  status=1
fi

if iverilog -g2012 -I tests/unit/common -s tb_records -o "$out/tb_records.vvp" $sources > "$out/icarus_build.log" 2>&1; then
  timeout 600 vvp -n "$out/tb_records.vvp" +short "$@" > "$out/icarus.log" 2>&1
  result "$out/icarus.log" "records icarus"
else
  echo "records icarus: build failed, see $out/icarus_build.log"
  status=1
fi

# one snapshot crossing bench in both simulators: top, log prefix, label, sources
snapshot_bench() {
  local top=$1 prefix=$2 label=$3
  shift 3
  if verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
       -Mdir "$out/${prefix}_verilator" -o "$top" -j 2 "$@" > "$out/${prefix}_verilator_build.log" 2>&1; then
    timeout 600 "$out/${prefix}_verilator/$top" > "$out/${prefix}_verilator.log" 2>&1
    result "$out/${prefix}_verilator.log" "$label verilator"
  else
    echo "$label verilator: build failed, see $out/${prefix}_verilator_build.log"
    status=1
  fi

  if iverilog -g2012 -s "$top" -o "$out/$top.vvp" "$@" > "$out/${prefix}_icarus_build.log" 2>&1; then
    timeout 600 vvp -n "$out/$top.vvp" > "$out/${prefix}_icarus.log" 2>&1
    result "$out/${prefix}_icarus.log" "$label icarus"
  else
    echo "$label icarus: build failed, see $out/${prefix}_icarus_build.log"
    status=1
  fi
}

snapshot_bench tb_copy_skew_stats skew "skew snapshots" \
  rtl/gray_pkg.sv rtl/cdc.sv rtl/copy_skew_stats.sv tests/unit/records/tb_copy_skew_stats.sv
snapshot_bench tb_link_stats counters "link counter snapshots" \
  rtl/gray_pkg.sv rtl/cdc.sv rtl/link_stats.sv tests/unit/records/tb_link_stats.sv

exit $status
