#!/usr/bin/env bash
# ============================================================================
# handoff_check.sh            every hand-off view present and complete
# ============================================================================

# Usage: scripts/handoff_check.sh HANDOFF_DIR [DESIGN]

set -u
dir=${1:?usage: handoff_check.sh HANDOFF_DIR [DESIGN]}
design=${2:-loksa_chip}

# Expected views
# The text each file must contain shows that it was written to its end.
views=(
  "gds/$design.gds"            ""
  "lef/$design.lef"            "END LIBRARY"
  "lib/${design}_slow.lib"     "cell (\"$design\")"
  "lib/${design}_typ.lib"      "cell (\"$design\")"
  "lib/${design}_fast.lib"     "cell (\"$design\")"
  "lib/func_model.sdc"         "create_clock"
  "netlist/$design.v"          "endmodule"
  "netlist/${design}_pg.v"     "endmodule"
  "spef/${design}_slow.spef"   "*D_NET"
  "spef/${design}_typ.spef"    "*D_NET"
  "spef/${design}_fast.spef"   "*D_NET"
)
for sdc in constraints/*.sdc; do
  views+=("sdc/$(basename "$sdc")" "create_clock")
done

# Check
missing=0
for ((index = 0; index < ${#views[@]}; index += 2)); do
  file=$dir/${views[index]}
  text=${views[index + 1]}
  if [ ! -e "$file" ]; then
    echo "FAIL handoff_check: ${views[index]} is missing"
    missing=$((missing + 1))
  elif [ ! -s "$file" ]; then
    echo "FAIL handoff_check: ${views[index]} is empty"
    missing=$((missing + 1))
  elif [ -n "$text" ] && ! grep -qF -- "$text" "$file"; then
    echo "FAIL handoff_check: ${views[index]} has no '$text'"
    missing=$((missing + 1))
  else
    printf "%-28s %12d bytes\n" "${views[index]}" "$(stat -L -c %s "$file")"
  fi
done

if [ $missing -gt 0 ]; then
  echo "FAIL handoff_check: $missing of $((${#views[@]} / 2)) views missing or incomplete in $dir"
  exit 1
fi
echo "PASS handoff_check: $((${#views[@]} / 2)) views in $dir"
