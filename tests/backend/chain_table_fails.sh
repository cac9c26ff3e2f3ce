#!/usr/bin/env bash
# ============================================================================
# chain_table_fails.sh            chain table must refuse bad chain reports
# ============================================================================

# Usage: tests/backend/chain_table_fails.sh REPORT OUT
# REPORT is a run's reports/scan_chains.txt. The generator must take it as
# it is, and refuse copies with a chain removed and with a garbled line. It
# writes into copies of the integration notes, never into doc/.

set -u
report=$1
out=$2
mkdir -p "$out"
bad_input="a bad chain report"
must_judge="the report"
. tests/lib/expect_failure.sh

# $1 label, $2 pattern the log must show: the generator on the case's report
expect_refused() {
  cp doc/integration.rst "$out/$1.rst"
  expect_failure "$1" "$2" python3 scripts/chain_table.py --report "$out/$1.txt" --run test --doc "$out/$1.rst"
}

cp "$report" "$out/good.txt"
cp doc/integration.rst "$out/good.rst"
if python3 scripts/chain_table.py --report "$out/good.txt" --run test --doc "$out/good.rst" > "$out/good.log" 2>&1; then
  echo "OK    good: the report as written is taken"
else
  echo "WRONG good: the unedited report fails, so no case below can be judged: $(head -n 1 "$out/good.log")"
  exit 1
fi

sed '/^2 /d' "$report" > "$out/missing_chain.txt"
expect_refused missing_chain 'chains \[0, 1, 3\] listed, 4 expected'

sed '/^1 /s/^\(1 *\)[0-9]*/\1 29x5/' "$report" > "$out/garbled_line.txt"
expect_refused garbled_line 'unparsed line'

bad_input_summary
