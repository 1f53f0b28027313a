#!/usr/bin/env bash
# Unit testbench of line_selector. SELECTOR_RTL may name another copy of the unit to test, and
# UNIT_OUT another build folder.
set -euo pipefail
cd "$(dirname "$0")/../../.."

rtl=${SELECTOR_RTL:-rtl/line_selector.sv}
out=${UNIT_OUT:-build/selector/unit}
mkdir -p "$out"

fail() { echo "selector: $1"; echo "0 passed, 1 failed"; exit 1; }

command -v verilator >/dev/null || fail "verilator not found"
[ -f "$rtl" ] || fail "missing $rtl"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 2 \
  --top-module tb_line_selector -Mdir "$out/obj" -o tb \
  rtl/gray_pkg.sv rtl/cdc.sv "$rtl" tests/unit/selector/tb_line_selector.sv > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; fail "build failed"; }

status=0
timeout 600 "$out/obj/tb" +verilator+quiet > "$out/sim.log" 2>&1 || status=$?
grep -v "passed, .* failed$" "$out/sim.log" || true

summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/sim.log" | tail -1 || true)
[ "$status" -eq 0 ] && [ -n "$summary" ] || fail "simulation exited with $status and no summary"
echo "$summary"
[[ "$summary" =~ ^([0-9]+)\ passed,\ 0\ failed$ ]] && [ "${BASH_REMATCH[1]}" -gt 0 ]
