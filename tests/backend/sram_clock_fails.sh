#!/usr/bin/env bash
# ============================================================================
# sram_clock_fails.sh            SRAM clock table must refuse bad reports
# ============================================================================

# Usage: tests/backend/sram_clock_fails.sh REPORTS OUT
# REPORTS holds the three corner reports of scripts/sram_clock.tcl. The
# generator must take them as they are, and refuse copies with an SRAM row
# removed, with a garbled line and with a corner report missing.

set -u
reports=$1
out=$2
mkdir -p "$out"
bad_input="a bad report"
must_judge="the reports"
. tests/lib/expect_failure.sh

# Copy of the reports, $1 the case; the slow report is then edited
copy_reports() {
  rm -rf "${out:?}/$1"
  mkdir -p "$out/$1"
  cp "$reports"/sram_clock_{slow,typ,fast}.txt "$out/$1/"
}

# $1 label, $2 pattern the log must show: the generator on the case's reports
expect_refused() {
  expect_failure "$1" "$2" python3 scripts/sram_clock.py --reports "$out/$1" --run test --commit 0000000 \
    --out "$out/$1/sram_clock.rst"
}

copy_reports good
if python3 scripts/sram_clock.py --reports "$out/good" --run test --commit 0000000 \
    --out "$out/good/sram_clock.rst" > "$out/good.log" 2>&1; then
  echo "OK    good: the reports as written are taken"
else
  echo "WRONG good: the unedited reports fail, so no case below can be judged: $(head -n 1 "$out/good.log")"
  exit 1
fi

copy_reports missing_sram
sed -i '/g_beam\[2\]\.power_ram/d' "$out/missing_sram/sram_clock_slow.txt"
expect_refused missing_sram 'missing SRAM instance power_ram\[2\]'

copy_reports garbled_line
sed -i '/g_beam\[1\]\.hist_ram/s/ [0-9.-]* *$/ 0.3x1/' "$out/garbled_line/sram_clock_slow.txt"
expect_refused garbled_line 'cannot parse the SRAM line'

copy_reports missing_corner
rm "$out/missing_corner/sram_clock_typ.txt"
expect_refused missing_corner 'no report for the typ corner'

bad_input_summary
