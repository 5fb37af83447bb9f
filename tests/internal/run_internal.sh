#!/usr/bin/env bash
# ============================================================================
# run_internal.sh
# Top bench runs outside the sign-off list
# ============================================================================

set -uo pipefail

OUT=${OUT:-build/checks/internal}
JOBS=${JOBS:-3}
mkdir -p "$OUT"

rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench_files="model/spl_ref.sv tb/spl_tb.sv tests/internal/spl_internal_tb.sv"

# Same Verilator options as the sign-off bench, with random start values
build() {
  local dir=$1
  shift
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --cc --main --exe --prefix Vbench --top-module spl_internal_tb -o bench --Mdir "$dir" \
    -Imodel -Itb -Irtl/macros -Irtl/common -Irtl/lane -Irtl/top "$@" $bench_files \
    >"$dir.log" 2>&1 &&
  make -s -C "$dir" -f Vbench.mk -j "$JOBS" OPT_FAST=-O1 OPT_GLOBAL=-O1 >>"$dir.log" 2>&1
}

# A run passes when its last line is BENCH PASS
run() {
  local bench=$1 name=$2
  shift 2
  timeout 120 "$bench" +verilator+seed+1 +verilator+rand+reset+2 "$@" +period_ns=0.952 \
    >"$OUT/$name.log" 2>&1
  grep -v '^- ' "$OUT/$name.log" | grep -v '^$' | tail -n 1 | grep -q '^BENCH PASS$'
}

failed=0

report() {
  local name=$1 expect=$2 result=$3
  if [ "$result" = "$expect" ]; then
    printf '%-28s PASS  (%s)\n' "$name" "$result"
  else
    printf '%-28s FAIL  (%s, expected %s; %s)\n' "$name" "$result" "$expect" "$OUT/$name.log"
    failed=$((failed + 1))
  fi
}

# ----------------------------------------------------------------------------
# Runs on the RTL
# ----------------------------------------------------------------------------

if ! build "$OUT/bench" $rtl_files; then
  echo "bench did not build ($OUT/bench.log)"
  exit 1
fi

for levels in 00 01 10 11; do
  for queued in none queued; do
    args=(+test=power_up +handshake=$levels)
    [ $queued = queued ] && args+=(+queued)
    if run "$OUT/bench/bench" "power_up_${levels}_$queued" "${args[@]}"; then
      report "power_up_${levels}_$queued" pass pass
    else
      report "power_up_${levels}_$queued" pass fail
    fi
  done
done

for test in saturation pulse_lines; do
  if run "$OUT/bench/bench" "$test" +test=$test; then
    report "$test" pass pass
  else
    report "$test" pass fail
  fi
done

# ----------------------------------------------------------------------------
# Saturation run on a count that wraps
# ----------------------------------------------------------------------------

fault_dir="$OUT/wrapping_count"
mkdir -p "$fault_dir"
fault_files=""
for file in $rtl_files; do
  if [ "$(basename "$file")" = spl_bucket_state.v ]; then
    sed "s/count + {21'd0, ~&count}/count + 22'd1/" "$file" >"$fault_dir/spl_bucket_state.v"
    if cmp -s "$file" "$fault_dir/spl_bucket_state.v"; then
      echo "the wrapping count could not be planted in $file"
      exit 1
    fi
    fault_files="$fault_files $fault_dir/spl_bucket_state.v"
  else
    fault_files="$fault_files $file"
  fi
done

if ! build "$OUT/bench_wrapping" $fault_files; then
  echo "bench with the wrapping count did not build ($OUT/bench_wrapping.log)"
  exit 1
fi
if run "$OUT/bench_wrapping/bench" saturation_wrapping +test=saturation; then
  report saturation_wrapping fail pass
else
  report saturation_wrapping fail fail
fi

if [ $failed -ne 0 ]; then
  echo "$failed runs did not give their expected result"
  exit 1
fi
echo "every run gave its expected result"
