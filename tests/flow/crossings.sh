#!/usr/bin/env bash
# Crossing check on cases cut from routed runs
set -u
cd "$(dirname "$0")/../.."

cases=tests/cases/crossings
status=0

# A bad case holds only the files in which it differs from the good one. A case with both a
# design and an SDF of its own was cut from another run, so it takes no report from the good
# one. A case with a file drop_kind runs the check with that kind taken out of its lists.
check() {
  local design=$cases/$1/placed.json sdf=$cases/$1/routed.sdf root=$cases/$1 report=$cases/$1/report.json
  local other_run=
  [ -f "$design" ] && [ -f "$sdf" ] && other_run=yes
  [ -f "$design" ] || design=$cases/good/placed.json
  [ -f "$sdf" ] || sdf=$cases/good/routed.sdf
  [ -f "$root/rtl/modules.txt" ] || root=$cases/good
  if [ ! -f "$report" ]; then
    report=$cases/good/report.json
    [ -n "$other_run" ] && report=
  fi
  local options=(--design "$design" --sdf "$sdf" --root "$root")
  [ -n "$report" ] && options+=(--report "$report")
  if [ -f "$cases/$1/drop_kind" ]; then
    python3 - "$(cat "$cases/$1/drop_kind")" "${options[@]}" <<'EOF'
import sys
sys.path.insert(0, "scripts")
import check_crossings as check

name = sys.argv.pop(1)
lists = [check.PATH_KINDS, check.INPUT_KINDS, check.STORAGE_KINDS]
if not any(kind[0] == name for kinds in lists for kind in kinds):
    print(f"crossings: no kind named '{name}' to drop")
    sys.exit(2)
for kinds in lists:
    kinds[:] = [kind for kind in kinds if kind[0] != name]
check.CHAINED_KINDS = tuple(kind for kind in check.CHAINED_KINDS if kind != name)
sys.exit(check.main())
EOF
  else
    python3 scripts/check_crossings.py "${options[@]}"
  fi
}

if output=$(check good); then
  echo "crossings: good passes"
else
  echo "crossings: good fails"
  echo "$output"
  status=1
fi

# case, text of the failure that it must give
expect=(
  "chains_apart:from its second flop"
  "slow_resolution:to resolve, MTBF"
  "unlisted:unlisted crossing"
  "pll_lock_unlisted:unlisted input u_clock_reset.u_pll"
  "divider_reset_slow:reg_clk -> clock cell: SDF"
)
for entry in "${expect[@]}"; do
  name=${entry%%:*}
  text=${entry#*:}
  if [ ! -d "$cases/$name" ]; then
    echo "crossings: case $name is missing"
    status=1
    continue
  fi
  output=$(check "$name")
  code=$?
  if [ $code -eq 0 ]; then
    echo "crossings: $name passes, it must fail"
    status=1
  elif ! grep -q -- "$text" <<<"$output"; then
    echo "crossings: $name fails, but not with '$text'"
    echo "$output"
    status=1
  else
    echo "crossings: $name fails with '$text' as expected"
  fi
done

exit $status
