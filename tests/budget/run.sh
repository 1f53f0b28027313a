#!/usr/bin/env bash
# Link input figures from the Trellis database, on the installed database and on bad copies
set -u
cd "$(dirname "$0")/../.."

cases=tests/cases/budget
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

result() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "budget: $2"
}

# Installed database against the committed table and budget
if python3 scripts/link_input_figures.py --check; then
  result 0 "committed table and budget carry the installed database's figures"
else
  result 1 "committed table or budget differs from the installed database"
fi

# Good copy, with its figures in the table
if python3 scripts/link_input_figures.py --share $cases --output "$work/good.rst" > "$work/good.log" \
  && grep -q "0.900, 1.000" "$work/good.rst" && grep -q "0.800, 0.880" "$work/good.rst" \
  && grep -q "0.400, 0.400" "$work/good.rst" && grep -q "0.250, 0.250" "$work/good.rst"; then
  result 0 "good copy passes with its own figures"
else
  result 1 "good copy fails or gives other figures"
  cat "$work/good.log"
fi

# A bad case is the good copy changed by one Python statement on the cells of speed grade 7
# (cells), its interconnect classes (classes) or its folder (folder), and must fail with
# the message given.
bad=(
  "no IREG cell|del cells['IOLOGIC:MODE=IREG']|no cell type IOLOGIC:MODE=IREG"
  "no DI setup and hold|cells['IOLOGIC:MODE=IREG'] = [e for e in cells['IOLOGIC:MODE=IREG'] if e['type'] != 'SetupHold']|no SetupHold DI"
  "no clock to output|cells['IOLOGIC:MODE=IREG'] = [e for e in cells['IOLOGIC:MODE=IREG'] if e['type'] != 'IOPath']|no IOPath CLK to INFF"
  "no LVCMOS25 buffer|del cells['PIO:IOTYPE=LVCMOS25']|no cell type PIO:IOTYPE=LVCMOS25"
  "no PAD to PADDI path|cells['PIO:IOTYPE=LVCMOS25'][0]['to_pin'] = 'PADDO'|no IOPath PAD to PADDI"
  "delay line entry present|cells['DELAYG'] = []|delay line or clock tree"
  "clock tree class present|classes['pclk_to_dcc'] = {}|delay line or clock tree"
  "cells file missing|(folder / 'cells.json').unlink()|cannot read"
  "cells file not JSON|(folder / 'cells.json').write_text('{')|cannot read"
)
for entry in "${bad[@]}"; do
  IFS='|' read -r name change message <<<"$entry"
  share="$work/${name// /_}"
  cp -r $cases "$share"
  python3 - "$share/database/ECP5/timing/speed_7" "$change" <<'EOF'
import json, sys
from pathlib import Path
folder = Path(sys.argv[1])
cells = json.loads((folder / "cells.json").read_text())
classes = json.loads((folder / "interconnect.json").read_text())
exec(sys.argv[2])
if (folder / "cells.json").exists() and "write_text" not in sys.argv[2]:
    (folder / "cells.json").write_text(json.dumps(cells))
(folder / "interconnect.json").write_text(json.dumps(classes))
EOF
  output=$(python3 scripts/link_input_figures.py --share "$share" --output "$work/bad.rst")
  code=$?
  if [ $code -eq 0 ]; then
    result 1 "case '$name' passes, it must fail"
  elif ! grep -q "FAIL.*$message" <<<"$output"; then
    result 1 "case '$name' fails, but not with '$message'"
    echo "$output"
  else
    result 0 "case '$name' fails as expected"
  fi
done

# Speed grade 8 folder missing
cp -r $cases "$work/no_grade8"
rm -r "$work/no_grade8/database/ECP5/timing/speed_8"
output=$(python3 scripts/link_input_figures.py --share "$work/no_grade8" --output "$work/bad.rst")
if [ $? -ne 0 ] && grep -q "FAIL cannot read .*speed_8" <<<"$output"; then
  result 0 "case 'speed grade 8 missing' fails as expected"
else
  result 1 "case 'speed grade 8 missing' does not fail on the missing folder"
  echo "$output"
fi

# Link data pins of two I/O types
sed '0,/IOBUF PORT "link_data\[3\]" IO_TYPE=LVCMOS25/s//IOBUF PORT "link_data[3]" IO_TYPE=LVCMOS33/' \
  constraints/vashon.lpf > "$work/mixed.lpf"
output=$(python3 scripts/link_input_figures.py --share $cases --lpf "$work/mixed.lpf" --output "$work/bad.rst")
if [ $? -ne 0 ] && grep -q "FAIL link_data: expected one IO_TYPE" <<<"$output"; then
  result 0 "case 'two I/O types on link_data' fails as expected"
else
  result 1 "case 'two I/O types on link_data' does not fail on the I/O types"
  echo "$output"
fi

# Committed table out of date
sed 's/0.378, 0.378/0.377, 0.377/' doc/link_input_figures.rst > "$work/stale.rst"
output=$(python3 scripts/link_input_figures.py --check --output "$work/stale.rst")
if [ $? -ne 0 ] && grep -q "FAIL .* is out of date" <<<"$output"; then
  result 0 "case 'stale table' fails as expected"
else
  result 1 "case 'stale table' does not fail"
  echo "$output"
fi

# Budget figures that differ from the database, and budgets without them
budget_cases=(
  "speed grade 8 setup kept|s/^     - 0.378 ns$/     - 0.317 ns/|'Input register setup' is 0.317 ns, the database gives 0.378 ns"
  "hold row unmarked|/^   \* - Input register hold/,+2s/database, speed grade 7/database/|no row 'Input register hold'"
  "figure unparsed|s/^     - 0.285 ns$/     - 0.285/|cannot be parsed"
  "unknown database row|/^   \* - Board skew between clock and any data bit/,+2s/assumed$/database, speed grade 7/|is marked database but is not a database figure"
)
for entry in "${budget_cases[@]}"; do
  IFS='|' read -r name change message <<<"$entry"
  sed "$change" doc/timing_budget.rst > "$work/budget.rst"
  if cmp -s doc/timing_budget.rst "$work/budget.rst"; then
    result 1 "case '$name' leaves the budget unchanged"
    continue
  fi
  output=$(python3 scripts/link_input_figures.py --check --budget "$work/budget.rst")
  if [ $? -ne 0 ] && grep -qF "$message" <<<"$output"; then
    result 0 "case '$name' fails as expected"
  else
    result 1 "case '$name' does not fail with \"$message\""
    echo "$output"
  fi
done

echo "budget: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
