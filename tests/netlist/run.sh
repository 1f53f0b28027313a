#!/usr/bin/env bash
# Top-level testbench on the synthesized netlist of vashon_top, one scenario
#
# usage: tests/netlist/run.sh [--build DIR] [--jobs N] [--timeout SECONDS] [--break | --plant] [scenario]
#   --build  build root; the netlist comes from DIR/synth and runs in DIR/netlist (default build)
#   --break  run with the scenario's broken expectation; passes only when a check fails
#   --plant  drop every DP16KD INITVAL from the netlist; passes only when a check fails
set -uo pipefail
cd "$(dirname "$0")/../.."

build=build
limit=1800
jobs=3
mode=normal
scenario=crc_a
while [ $# -gt 0 ]; do
  case "$1" in
    --build) build="$2"; shift 2 ;;
    --jobs) jobs="$2"; shift 2 ;;
    --timeout) limit="$2"; shift 2 ;;
    --break) mode=break; shift ;;
    --plant) mode=plant; shift ;;
    -*) echo "netlist: unknown option $1"; echo "0 passed, 1 failed"; exit 2 ;;
    *) scenario="$1"; shift ;;
  esac
done

fail() {
  echo "netlist: $1"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in yosys yosys-config verilator make timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
cells=$(yosys-config --datdir)/ecp5
for file in "$cells/common_sim.vh" "$cells/ccu2c_sim.vh"; do
  [ -f "$file" ] || fail "$file is missing"
done

# Synthesis merges display_rst_request into other logic and keeps reg_rst only as
# an alias, so the netlist build cannot reach them (see netlist_probes.sv).
case_file=tests/cases/$scenario.scn
[ -f "$case_file" ] || fail "no scenario $case_file"
if grep -qE '^\s*(display_reset|reg_reset)\b' "$case_file"; then
  fail "$scenario resets a display or the register domain, which the netlist build cannot force"
fi

out=$build/netlist
mkdir -p "$out"
json=$build/synth/vashon_top.json

# synthesis, shared with pack-check
start=$SECONDS
make --no-print-directory BUILD="$build" synth > "$out/synth.log" 2>&1 \
  || { tail -20 "$out/synth.log"; fail "synthesis failed ($out/synth.log)"; }
[ -s "$json" ] || fail "$json is missing"
echo "netlist: synthesis $((SECONDS - start)) s"

# netlist
variant=clean
[ "$mode" = plant ] && variant=planted
netlist=$out/vashon_top_$variant.v
yosys -q -l "$out/write.log" -p "read_json $json; write_verilog -noattr $out/vashon_top.v" \
  || fail "write_verilog failed ($out/write.log)"
roms=$(grep -c "\.INITVAL_" "$out/vashon_top.v")
[ "$roms" -gt 0 ] || fail "no DP16KD carries an INITVAL, so the decode ROM contents are missing"
if [ "$mode" = plant ]; then
  grep -v "\.INITVAL_" "$out/vashon_top.v" > "$netlist.new"
else
  cp "$out/vashon_top.v" "$netlist.new"
fi
# A rewritten netlist with the same content keeps its date, so the build is not redone.
if cmp -s "$netlist.new" "$netlist"; then rm -f "$netlist.new"; else mv "$netlist.new" "$netlist"; fi

# build
# The display and register-domain reset requests point at stand-ins; the link
# reset request is a net of the netlist.
testbench=(tests/tb/tb_pkg.sv tests/tb/tb_link_source.sv tests/tb/tb_spi_host.sv
           tests/tb/tb_lvds_monitor.sv tests/tb/tb_top.sv)
models=("$cells/common_sim.vh" "$cells/ccu2c_sim.vh" sim/primitives/*.v
        tests/netlist/DP16KD.v tests/netlist/MULT18X18D.v tests/netlist/netlist_probes.sv)
objects=$out/obj_$variant
binary=$objects/tb_top
stale=1
if [ -x "$binary" ]; then
  stale=0
  for file in "${testbench[@]}" "${models[@]}" "$netlist" tests/netlist/run.sh; do
    [ "$file" -nt "$binary" ] && stale=1
  done
fi
start=$SECONDS
if [ "$stale" -eq 1 ]; then
  rm -rf "$objects"
  if ! verilator --binary --timing -j "$jobs" --timescale 1ps/1ps -O2 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
        -DNO_INCLUDES -DTB_NO_RTL_PROBES \
        -DTB_DISPLAY_RST_REQUEST=dut.probes.display_rst_request -DTB_REG_RST=dut.probes.reg_rst \
        -Irtl/gen --top-module tb_top --Mdir "$objects" -o tb_top \
        "${testbench[@]:0:1}" "$netlist" "${models[@]}" "${testbench[@]:1}" > "$out/build_$variant.log" 2>&1 \
     || [ ! -x "$binary" ]; then
    tail -20 "$out/build_$variant.log"
    fail "build failed ($out/build_$variant.log)"
  fi
fi
echo "netlist: build $((SECONDS - start)) s"

# run
log=$out/$scenario.$mode.log
args=("+scenario=$case_file")
[ "$mode" = break ] && args+=("+break")
start=$SECONDS
timeout "$limit" "$binary" "${args[@]}" > "$log" 2>&1
code=$?
seconds=$((SECONDS - start))
if [ "$code" -eq 124 ]; then
  verdict=time-out
elif [ "$mode" = normal ] && [ "$code" -eq 0 ] && grep -q "^TB PASS" "$log"; then
  verdict=pass
elif [ "$mode" != normal ] && [ "$code" -ne 0 ] && grep -q "TB FAIL" "$log" && grep -q "ERROR" "$log"; then
  verdict=pass
elif grep -q "TB FAIL" "$log"; then
  verdict=fail
else
  verdict=crash
fi

grep -m 3 -E "ERROR|TB FAIL|%Error" "$log" | sed 's/^/    /'
grep -E "^- Verilator: .*(walltime|cpu)" "$log" | sed 's/^- /netlist: /'
if [ "$verdict" = pass ]; then
  echo "$scenario ($mode): pass ($seconds s)"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "$scenario ($mode): $verdict ($seconds s, $log)"
echo "0 passed, 1 failed"
exit 1
