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
passed=0
failed=0

# Copy of the reports, $1 the case; the slow report is then edited
copy_reports() {
  rm -rf "${out:?}/$1"
  mkdir -p "$out/$1"
  cp "$reports"/sram_clock_{slow,typ,fast}.txt "$out/$1/"
}

# $1 label, $2 pattern the log must show
expect_failure() {
  local label=$1
  local pattern=$2
  if python3 scripts/sram_clock.py --reports "$out/$label" --run test --commit 0000000 \
      --out "$out/$label/sram_clock.rst" > "$out/$label.log" 2>&1; then
    echo "WRONG $label: the generator took a bad report"
    failed=$((failed + 1))
  elif grep -q -E "$pattern" "$out/$label.log"; then
    echo "OK    $label: $(head -n 1 "$out/$label.log")"
    passed=$((passed + 1))
  else
    echo "WRONG $label: the generator failed for another reason: $(head -n 1 "$out/$label.log")"
    failed=$((failed + 1))
  fi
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
expect_failure missing_sram 'missing SRAM instance power_ram\[2\]'

copy_reports garbled_line
sed -i '/g_beam\[1\]\.hist_ram/s/ [0-9.-]* *$/ 0.3x1/' "$out/garbled_line/sram_clock_slow.txt"
expect_failure garbled_line 'cannot parse the SRAM line'

copy_reports missing_corner
rm "$out/missing_corner/sram_clock_typ.txt"
expect_failure missing_corner 'no report for the typ corner'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
