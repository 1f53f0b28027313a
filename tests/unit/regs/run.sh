#!/bin/sh
# Register-domain unit testbench. SIM=icarus runs it in Icarus instead of Verilator.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/regs/tb}
sim=${SIM:-verilator}
mkdir -p "$out"

sources="$rtl/gray_pkg.sv $rtl/cdc.sv $rtl/spi_port.sv $rtl/reg_bank.sv $rtl/event_log.sv $rtl/link_reset_ctrl.sv
  $rtl/display_status_tx.sv $rtl/reg_domain.sv $root/tests/unit/regs/tb_regs.sv"

case $sim in
  verilator)
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -I"$root/tests/unit/common" \
      --top-module tb_regs -Mdir "$out/obj" -o tb_regs $sources > "$out/build.log" 2>&1 \
      || { cat "$out/build.log"; echo "build failed"; exit 1; }
    run="$out/obj/tb_regs +verilator+quiet"
    ;;
  icarus)
    iverilog -g2012 -I "$root/tests/unit/common" -s tb_regs -o "$out/tb_regs.vvp" $sources > "$out/build.log" 2>&1 \
      || { cat "$out/build.log"; echo "build failed"; exit 1; }
    run="vvp -n $out/tb_regs.vvp"
    ;;
  *)
    echo "unknown simulator $sim"
    exit 1
    ;;
esac

$run > "$out/sim.log" 2>&1 || true
grep FAIL "$out/sim.log" || true

# Lines starting with "- " are the simulator's own. Anything but a clean
# summary as the testbench's last line is a failure.
last=$(grep -v '^- ' "$out/sim.log" | tail -n 1)
echo "$last"

case $last in
  *" passed, 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
