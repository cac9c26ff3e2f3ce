# ============================================================================
# expect_failure.sh            shared step of the bad-input tests
# ============================================================================

# Sourced by the bad-input scripts of tests/. The caller sets out (the folder
# of the logs) and, if it wants other words, bad_input ("a bad input") and
# must_judge (what the check must judge before it stops). passed and failed
# count the cases; bad_input_summary prints them and gives the exit status.

passed=0
failed=0
bad_input=${bad_input:-a bad input}
must_judge=${must_judge:-the input}

# $1 label, $2 pattern the log must show, rest the check. The case passes
# only when the check exits non-zero and its log shows the pattern.
expect_failure() {
  local label=$1
  local pattern=$2
  shift 2
  if "$@" > "$out/$label.log" 2>&1; then
    echo "WRONG $label: the check passed $bad_input"
    failed=$((failed + 1))
  elif grep -q -E "$pattern" "$out/$label.log"; then
    echo "OK    $label: $(grep -m1 -E "$pattern" "$out/$label.log")"
    passed=$((passed + 1))
  else
    echo "WRONG $label: the check stopped without judging $must_judge, log in $out/$label.log"
    failed=$((failed + 1))
  fi
}

bad_input_summary() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
