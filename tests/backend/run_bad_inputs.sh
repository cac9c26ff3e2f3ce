#!/usr/bin/env bash
# ============================================================================
# run_bad_inputs.sh            back-end checks must fail on bad layouts
# ============================================================================

# Usage: tests/backend/run_bad_inputs.sh [CTS_DATABASE]
# Each check runs on a layout made to break it, and passes here only by
# exiting non-zero with the failure that the case was made for. The clock
# cases need a database after the tree.

set -u
out=${TMPDIR:-/tmp}/loksa_bad_inputs
mkdir -p "$out"
. tests/lib/expect_failure.sh

python3 tests/backend/make_bad_def.py "$out"
expect_failure hold_area '^FAIL' python3 scripts/hold_area.py "$out/hold_heavy.def" --lef "$out/bad.lef"
expect_failure l_util_notch '^FAIL' python3 scripts/l_util.py "$out/notch_used.def" --lef "$out/bad.lef"
expect_failure l_util_crowded '^FAIL' python3 scripts/l_util.py "$out/crowded.def" --lef "$out/bad.lef"

cts=${1:-build/flow/cts.odb}
if FLOW_BUILD=$out BAD_CLOCK_IN=$cts BAD_CLOCK_OUT=$out/late_clock.odb NUM_THREADS=${NUM_THREADS:-8} \
    openroad -no_splash -exit tests/backend/bad_clock.tcl > "$out/bad_clock.log" 2>&1; then
  expect_failure clock_check '^FAIL clock_check' env CLOCK_CORNER=slow CLOCK_ODB="$out/late_clock.odb" CLOCK_PLACED=1 \
    CLOCK_REPORT="$out/clock_slow.txt" openroad -no_splash -exit scripts/clock_check.tcl
  # The late flop is a core flop, so the shift mode must count it in the
  # skew and not list it with the flops behind a clock multiplexer
  expect_failure clock_check_shift '^MISS clock/shift/slow/skew skew' env CLOCK_MODE=shift CLOCK_CORNER=slow CLOCK_ODB="$out/late_clock.odb" \
    CLOCK_PLACED=1 CLOCK_REPORT="$out/clock_shift_slow.txt" openroad -no_splash -exit scripts/clock_check.tcl
else
  echo "WRONG clock_check: no bad database could be made from $cts"
  failed=$((failed + 1))
fi

if FLOW_BUILD=$out BAD_CLOCK_IN=$cts BAD_CLOCK_OUT=$out/late_scan_mux.odb BAD_CLOCK_CASE=scan_mux \
    NUM_THREADS=${NUM_THREADS:-8} openroad -no_splash -exit tests/backend/bad_clock.tcl > "$out/bad_scan_mux.log" 2>&1; then
  expect_failure clock_check_scan_mux '^MISS clock/shift/slow/muxed_insertion flops behind a clock multiplexer' env CLOCK_MODE=shift CLOCK_CORNER=slow \
    CLOCK_ODB="$out/late_scan_mux.odb" CLOCK_PLACED=1 CLOCK_REPORT="$out/clock_scan_mux_slow.txt" \
    openroad -no_splash -exit scripts/clock_check.tcl
  # The late multiplexed clock must also show as hold misses on the paths of
  # those flops, which the skew leaves out
  expect_failure clock_check_muxed_hold '^MISS clock/shift/fast/muxed_hold ' env CLOCK_MODE=shift CLOCK_CORNER=fast \
    CLOCK_ODB="$out/late_scan_mux.odb" CLOCK_PLACED=1 CLOCK_REPORT="$out/clock_scan_mux_fast.txt" \
    openroad -no_splash -exit scripts/clock_check.tcl
else
  echo "WRONG clock_check_scan_mux: no bad database could be made from $cts"
  failed=$((failed + 1))
fi

# worst_paths.tcl is a report, but a missing input must stop it rather than
# leave an empty or estimated table
expect_failure worst_paths_no_spef '^FAIL worst_paths' env PATHS_ODB="$cts" PATHS_SPEF="$out/missing.spef" \
  PATHS_REPORT="$out/worst_paths_no_spef.txt" openroad -no_splash -exit scripts/worst_paths.tcl
expect_failure worst_paths_no_odb '^FAIL worst_paths' env PATHS_ODB="$out/missing.odb" \
  PATHS_REPORT="$out/worst_paths_no_odb.txt" openroad -no_splash -exit scripts/worst_paths.tcl

bad_input_summary
