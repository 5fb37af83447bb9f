#!/usr/bin/env bash
# ============================================================================
# check_xprop.sh
# Four-state reset simulation of spl_top in Icarus
# ============================================================================

set -euo pipefail

design=${1:-design.json}
out=${OUT:-build/checks/xprop}

fail() {
  echo "FAIL xprop: $*"
  echo "XPROP FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

[ -f "$design" ] || fail "design file $design not found"
sources=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(name)
for folder in design.get("inc") or []:
    print("-I" + folder)
' "$design") || fail "cannot read the file list of $design"

for source in $sources; do
  case $source in
    -I*) ;;
    *) [ -f "$source" ] || fail "source $source not found" ;;
  esac
done

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

mkdir -p "$out"

# Macro models and wrappers are found by module name, so a file list that
# leaves them out still elaborates
iverilog -g2005 -o "$out/xprop.vvp" -s spl_xprop_tb \
  -y rtl/macros -y rtl/common \
  $sources tests/xprop/spl_xprop_tb.v \
  >"$out/compile.log" 2>&1 || { cat "$out/compile.log"; fail "compile failed"; }

vvp -n "$out/xprop.vvp" >"$out/sim.log" 2>&1 || { cat "$out/sim.log"; fail "simulation stopped"; }
cat "$out/sim.log"

grep -q "^XPROP PASS$" "$out/sim.log" || fail "unknown control output after reset"
