#!/usr/bin/env bash
# ============================================================================
# check_throughput.sh
# Record rate of the periodic key orders
# ============================================================================

set -uo pipefail

design=${1:-design.json}
floor=${FLOOR:-4.0}
test=${TEST:-periodic}
beats=${BEATS:-12000}
seconds=${SECONDS_LIMIT:-600}
jobs=${JOBS:-2}
out=${OUT:-build/checks/throughput}

fail() {
  echo "FAIL throughput: $*"
  echo "THROUGHPUT FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

for tool in verilator make timeout python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done

[ -f "$design" ] || fail "design file $design not found"
sources=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"] + design["bench"]["files"]:
    print(name)
' "$design") || fail "cannot read the file lists of $design"

sources=$(echo $sources)
for source in $sources; do
  [ -f "$source" ] || fail "source $source not found"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Options of the sign-off bench, with random start values. The bench's main
# coroutine is a single C++ function of about 15 MB, which takes minutes to
# compile at -O1, so the generated code is compiled at -O0 (a run then
# takes about 12 s).
case $out in
  build/* | */build/*) ;;
  *) fail "output folder $out is not under build/, and it is cleared first" ;;
esac
rm -rf "$out"
mkdir -p "$out"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --output-groups "$jobs" --output-split-cfuncs 1000 \
  --cc --main --exe --prefix Vbench --top-module spl_tb -o bench --Mdir "$out/obj" \
  $sources >"$out/build.log" 2>&1 || fail "bench did not build ($out/build.log)"
make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O0 OPT_GLOBAL=-O1 >>"$out/build.log" 2>&1 ||
  fail "bench did not compile ($out/build.log)"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# An order below +min_rate also ends the run in BENCH FAIL
timeout "$seconds" "$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 +test="$test" \
  +beats="$beats" +min_rate="$floor" +period_ns=0.952 >"$out/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "run stopped after $seconds s ($out/sim.log)"
grep '^RATE ' "$out/sim.log"
last=$(grep -v '^- ' "$out/sim.log" | grep -v '^$' | tail -n 1)
case $last in
  "BENCH PASS" | "BENCH FAIL ["*) ;;
  *) fail "run ended without a verdict, exit status $status: $last ($out/sim.log)" ;;
esac

# ----------------------------------------------------------------------------
# Rates
# ----------------------------------------------------------------------------

# Each order is judged here from its own rate line, not from the verdict
python3 - "$out/sim.log" "$floor" <<'PYTHON'
import re
import sys

log, floor = sys.argv[1], float(sys.argv[2])
rates = {}
for line in open(log):
    match = re.match(r"RATE order ([a-d]) ([0-9.]+) records per cycle", line)
    if match:
        if match.group(1) in rates:
            sys.exit(f"FAIL throughput: two rate lines for order {match.group(1)}")
        rates[match.group(1)] = float(match.group(2))

faults = []
for order in "abcd":
    if order not in rates:
        faults.append(f"no rate line for order {order}")
    elif rates[order] < floor:
        faults.append(f"order {order} {rates[order]:.3f} records per cycle, below {floor}")
for fault in faults:
    print(f"FAIL throughput: {fault}")
sys.exit(1 if faults else 0)
PYTHON
[ $? -eq 0 ] || { echo "THROUGHPUT FAIL"; exit 1; }

[ "$last" = "BENCH PASS" ] || fail "$last ($out/sim.log)"
echo "THROUGHPUT PASS"
