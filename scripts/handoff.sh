#!/usr/bin/env bash
# ============================================================================
# handoff.sh
# Hand-off views of one revision for chip integration
# ============================================================================

set -uo pipefail

revision=${REVISION:?REVISION is not set}
out=${OUT:-build/handoff/$revision}
logs=${LOGS:-build/handoff/logs/$revision}
levels=${LEVELS:-spl_lane spl_top}
jobs=${JOBS:-2}
script=$(dirname "$0")/handoff_timing.tcl
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "HANDOFF FAIL: $*" >&2
  exit 1
}

case "$out" in
  build/handoff/?*) ;;
  *) fail "OUT=$out is not under build/handoff" ;;
esac

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Each level's inputs, as "name in the delivery" and "source" pairs. The
# lane views are written per corner as slow, typical and fast, which are
# the SS, TT and FF corners of sign-off.
declare -A inputs
inputs[spl_lane]="
  spl_lane.gds       ${LANE_RESULTS:-}/6_final.gds
  spl_lane.v         ${LANE_RESULTS:-}/6_final.v
  spl_lane.lef       ${LANE_VIEWS:-}/spl_lane.lef
  spl_lane_SS.lib    ${LANE_VIEWS:-}/spl_lane_slow.lib
  spl_lane_TT.lib    ${LANE_VIEWS:-}/spl_lane_typical.lib
  spl_lane_FF.lib    ${LANE_VIEWS:-}/spl_lane_fast.lib
  spl_lane_SS.spef   ${LANE_SIGNOFF:-}/parasitics/SS.spef
  spl_lane_TT.spef   ${LANE_SIGNOFF:-}/parasitics/TT.spef
  spl_lane_FF.spef   ${LANE_SIGNOFF:-}/parasitics/FF.spef"
inputs[spl_top]="
  spl_top.gds        ${TOP_RESULTS:-}/6_final.gds
  spl_top.v          ${TOP_RESULTS:-}/6_final.v
  spl_top_SS.spef    ${TOP_SIGNOFF:-}/parasitics/SS.spef
  spl_top_TT.spef    ${TOP_SIGNOFF:-}/parasitics/TT.spef
  spl_top_FF.spef    ${TOP_SIGNOFF:-}/parasitics/FF.spef"

declare -A database signoff_run
database[spl_lane]=${LANE_RESULTS:-}/6_final.odb
database[spl_top]=${TOP_RESULTS:-}/6_final.odb
signoff_run[spl_lane]=${LANE_SIGNOFF:-}
signoff_run[spl_top]=${TOP_SIGNOFF:-}

# The top is timed on the lane's Liberty, so the lane goes with it
case " $levels " in
  *" spl_top "*) levels=$(echo spl_lane $levels | tr ' ' '\n' | sort -u) ;;
esac

missing=0
for level in $levels; do
  [ -n "${inputs[$level]:-}" ] || fail "unknown level $level"
  paths="${database[$level]} ${signoff_run[$level]}/report.json"
  for constraint in func shift; do
    paths="$paths constraints/${level}_$constraint.sdc"
  done
  set -- ${inputs[$level]}
  while [ $# -gt 0 ]; do
    paths="$paths $2"
    shift 2
  done
  for path in $paths; do
    if [ ! -s "$path" ]; then
      echo "missing for $level ($revision): $path" >&2
      missing=$((missing + 1))
    fi
  done
done
[ "$missing" = 0 ] || fail "revision $revision lacks $missing inputs, listed above; nothing was written"

command -v sta >/dev/null || fail "sta is not on PATH"

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------

# The SPEF comes from a sign-off run, so that run must have read this very
# database. Every delivered file that the run lists among its inputs must
# also be the one it read.
for level in $levels; do
  files="${database[$level]}"
  set -- ${inputs[$level]}
  while [ $# -gt 0 ]; do
    files="$files $2"
    shift 2
  done
  if [ "$level" = spl_top ]; then
    set -- ${inputs[spl_lane]}
    while [ $# -gt 0 ]; do
      files="$files $2"
      shift 2
    done
  fi
  python3 - "${signoff_run[$level]}/report.json" "${database[$level]}" $files <<'EOF' || fail "$level: the sign-off run does not match the delivered files"
import hashlib, json, sys

report_path, database, *files = sys.argv[1:]
report = json.load(open(report_path))
recorded = report.get("inputs", {})
if database not in recorded:
    sys.exit(f"{report_path} does not list {database} among its inputs")
for path in files:
    if path not in recorded:
        continue
    digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
    if digest != recorded[path]:
        sys.exit(f"{path} changed after the sign-off run {report_path}")
print(f"{report_path}: {report['name']}, {report['verdict']}")
EOF
done

# The lane views are written from the lane database by a later stage
set -- ${inputs[spl_lane]}
while [ $# -gt 0 ]; do
  case $1 in
    *.lef|*.lib)
      [ "$2" -nt "${database[spl_lane]}" ] || fail "$2 is older than ${database[spl_lane]}" ;;
  esac
  shift 2
done

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

rm -rf "$out" "$logs"
mkdir -p "$out" "$logs"
: >"$out/sources.txt"

for level in $levels; do
  mkdir -p "$out/$level/timing"
  set -- ${inputs[$level]}
  while [ $# -gt 0 ]; do
    cp "$2" "$out/$level/$1" || fail "cannot copy $2"
    printf "%-36s %s\n" "$level/$1" "$2" >>"$out/sources.txt"
    shift 2
  done
done

# ----------------------------------------------------------------------------
# Timing and constraints
# ----------------------------------------------------------------------------

# One sta run for each level, mode and corner, on the sign-off
# constraints. The SS run also writes the hand-off SDC, whose port
# delays are then numbers against a register's clock pin.
run_timing() {
  local level=$1 mode=$2 corner=$3 sdc=$4 name=$5 write=${6:-} compare=${7:-}
  local lane_lib=""
  [ "$level" = spl_top ] && lane_lib=$out/spl_lane/spl_lane_$corner.lib
  HANDOFF_LEVEL=$level HANDOFF_MODE=$mode HANDOFF_CORNER=$corner \
  HANDOFF_NETLIST=$out/$level/$level.v HANDOFF_SPEF=$out/$level/${level}_$corner.spef \
  HANDOFF_SDC=$sdc HANDOFF_LANE_LIB=$lane_lib HANDOFF_WRITE_SDC=$write HANDOFF_COMPARE=$compare \
  HANDOFF_REPORT=$logs/$name.rpt \
    sta -no_splash -exit -threads 1 "$script" >"$logs/$name.log" 2>&1
  echo $? >"$logs/$name.rc"
  echo "$name: exit $(cat "$logs/$name.rc")"
}

wait_for_slot() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
}

for level in $levels; do
  for mode in func shift; do
    for corner in SS FF; do
      write=""
      [ "$corner" = SS ] && write=$out/$level/${level}_$mode.sdc
      wait_for_slot
      run_timing $level $mode $corner constraints/${level}_$mode.sdc ${level}_${mode}_$corner $write &
    done
  done
done
wait

for level in $levels; do
  for mode in func shift; do
    for corner in SS FF; do
      name=${level}_${mode}_$corner
      [ "$(cat "$logs/$name.rc")" = 0 ] || fail "timing run $name failed (see $logs/$name.log)"
      cp "$logs/$name.rpt" "$out/$level/timing/$name.rpt"
    done
  done
done

# ----------------------------------------------------------------------------
# Stand-alone SDC
# ----------------------------------------------------------------------------

# The hand-off SDC may not read any file, and timed alone at SS it must
# give the same report as the sign-off constraints.
for level in $levels; do
  for mode in func shift; do
    sdc=$out/$level/${level}_$mode.sdc
    if grep -nE '^[[:space:]]*(source|read_|include)|/opt/' "$sdc" >&2; then
      fail "$sdc reads or names a file outside the delivery"
    fi
    name=${level}_${mode}_SS
    wait_for_slot
    run_timing $level $mode SS "$sdc" ${name}_handoff "" "$logs/$name.rpt" &
  done
done
wait

for level in $levels; do
  for mode in func shift; do
    name=${level}_${mode}_SS_handoff
    if [ "$(cat "$logs/$name.rc")" != 0 ]; then
      grep -h "HANDOFF FAIL" "$logs/$name.log" >&2
      fail "timing run $name failed (see $logs/$name.log)"
    fi
  done
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

{
  echo "Slack in ps, OpenSTA on the delivered netlist and SPEF, sign-off constraints"
  echo
  printf "%-10s %-6s %-6s %10s %12s %10s %12s\n" level mode corner setup_wns setup_tns hold_wns hold_tns
  for level in $levels; do
    for mode in func shift; do
      for corner in SS FF; do
        summary=$logs/${level}_${mode}_$corner.summary
        printf "%-10s %-6s %-6s %10s %12s %10s %12s\n" $level $mode $corner \
          $(awk '{ print $2 }' "$summary")
      done
    done
  done
} >"$out/timing_summary.txt"

(cd "$out" && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum >SHA256SUMS)

cat "$out/timing_summary.txt"
echo
echo "HANDOFF DONE: $revision, $(find "$out" -type f | wc -l) files in $out"
