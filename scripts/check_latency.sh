#!/usr/bin/env bash
# ============================================================================
# check_latency.sh
# Record to staging write latency simulation
# ============================================================================

set -euo pipefail

design=${1:-design.json}
limit=${LIMIT:-15}
beats=${BEATS:-1500}
out=${OUT:-build/checks/latency}

fail() {
  echo "FAIL latency: $*"
  echo "LATENCY FAIL"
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
' "$design") || fail "cannot read the file list of $design"

sources=$(echo $sources)
for source in $sources; do
  [ -f "$source" ] || fail "source $source not found"
done

# Wrappers and macro models that the list leaves out
library=""
for source in rtl/common/*.v rtl/macros/*.v; do
  case " $sources " in
    *" $source "*) ;;
    *) library="$library $source" ;;
  esac
done

mkdir -p "$out"

# ----------------------------------------------------------------------------
# Staging SRAM probes
# ----------------------------------------------------------------------------

# Every spl_ram_256x128 in the design is a staging SRAM of a lane
TMPDIR=/tmp yosys -q -l "$out/hierarchy.log" -p "
  read_verilog -defer $sources $library
  hierarchy -top spl_top
  setattr -mod -set keep_hierarchy 1 spl_ram_256x128
  flatten
  tee -q -o $out/staging.txt select -list t:spl_ram_256x128
" || fail "cannot elaborate spl_top (see $out/hierarchy.log)"

python3 - "$out/staging.txt" "$out/probes.vh" <<'PYTHON' || fail "cannot place the staging probes"
import re
import sys

paths = [line.strip() for line in open(sys.argv[1]) if line.strip()]
if len(paths) != 16:
    sys.exit(f"FAIL latency: found {len(paths)} staging SRAMs, expected 16")

with open(sys.argv[2], "w") as probes:
    for index, path in enumerate(sorted(paths)):
        match = re.fullmatch(r"spl_top/u_lane([0-3])\.(\S+)", path)
        if not match:
            sys.exit(f"FAIL latency: staging SRAM {path} is outside the lanes")
        instance = f"dut.u_lane{match.group(1)}.{match.group(2)}"
        probes.write(f"assign stage_write[{index}] = {instance}.ce & {instance}.we;\n")
        probes.write(f"assign stage_data[{128 * index} +: 128] = {instance}.wdata;\n")
        probes.write(f"assign stage_lane[{2 * index} +: 2] = 2'd{match.group(1)};\n")
        probes.write(f"always @(posedge {instance}.clk) stage_written({index});\n")
PYTHON

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

iverilog -g2005 -o "$out/latency.vvp" -s spl_latency_tb -I "$out" \
  $sources $library tests/latency/spl_latency_tb.v \
  >"$out/compile.log" 2>&1 || { cat "$out/compile.log"; fail "compile failed"; }

vvp -n "$out/latency.vvp" +limit="$limit" +beats="$beats" >"$out/sim.log" 2>&1 || { cat "$out/sim.log"; fail "simulation stopped"; }
cat "$out/sim.log"

grep -q "^LATENCY PASS$" "$out/sim.log" || fail "a record missed its staging write within $limit edges"
