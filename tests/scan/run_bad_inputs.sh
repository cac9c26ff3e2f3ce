#!/usr/bin/env bash
# ============================================================================
# run_bad_inputs.sh            scan checks must fail on broken chains
# ============================================================================

# Usage: tests/scan/run_bad_inputs.sh [FLOW_BUILD]
# The shift simulation and the chain check each run on a chain cut open
# and on two chains with swapped links. Each passes here only by failing
# for the chains, not by stopping early.

set -u
build=${1:-build/flow}
out=$build/tests/scan
mkdir -p "$out"
bad_input="a broken chain"
must_judge="the chains"
. tests/lib/expect_failure.sh

for break in cut swap; do
  if ! STITCH_DB=$build/stitch.odb BROKEN_DB=$out/$break.odb BREAK=$break \
      openroad -no_splash -exit tests/scan/break_chain.tcl > "$out/$break.log" 2>&1; then
    echo "WRONG $break: no broken database could be made from $build/stitch.odb"
    failed=$((failed + 1))
    continue
  fi
  expect_failure "scan_shift_$break" '^[0-9]+ passed, [1-9][0-9]* failed' \
    python3 scripts/scan_shift.py --db "$out/$break.odb" --chains "$build/reports/scan_chains.txt" \
      --work "$out/scan_shift_$break"
  expect_failure "check_chains_$break" '^FAIL scan_chain' \
    env CHECK_DB="$out/$break.odb" CHECK_CHAINS=1 FLOW_BUILD="$build" openroad -no_splash -exit scripts/check_floorplan.tcl
done

bad_input_summary
