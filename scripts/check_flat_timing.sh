#!/usr/bin/env bash
# ============================================================================
# check_flat_timing.sh
# Flat timing of the top and its lanes
# ============================================================================

set -uo pipefail

results=build/flow
top_netlist=${FLAT_TOP_NETLIST:-$results/top/results/asap7/spl_top/base/6_final.v}
top_spef=${FLAT_TOP_SPEF:-$results/top/results/asap7/spl_top/base/6_final.spef}
lane_netlist=${FLAT_LANE_NETLIST:-$results/lane/results/asap7/spl_lane/base/6_final.v}
lane_spef=${FLAT_LANE_SPEF:-$results/lane/results/asap7/spl_lane/base/6_final.spef}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow fast}
no_spef=${FLAT_NO_SPEF:-0}
jobs=${JOBS:-2}
threads=${THREADS:-2}
out=${OUT:-build/checks/flat_timing}
# folder of the level SDCs (spl_LEVEL_MODE.sdc)
constraints=${FLAT_CONSTRAINTS:-constraints}
script=$(dirname "$0")/flat_timing.tcl

fail() {
  echo "FLAT FAIL: $*" >&2
  exit 1
}

loud_note() {
  echo "**********************************************************************"
  echo "** FLAT_NO_SPEF=1: timed without parasitics, for development only."
  echo "** These figures are not timing results."
  echo "**********************************************************************"
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

case "$no_spef" in
  0|1) ;;
  *) fail "FLAT_NO_SPEF must be 0 or 1, not '$no_spef'" ;;
esac
inputs="$top_netlist $lane_netlist"
if [ "$no_spef" = 1 ]; then
  loud_note
else
  inputs="$inputs $top_spef $lane_spef"
fi
for input in $inputs; do
  [ -s "$input" ] || fail "$input not found or empty"
done
for mode in $modes; do
  for level in top lane; do
    [ -f "$constraints/spl_${level}_$mode.sdc" ] || fail "$constraints/spl_${level}_$mode.sdc not found"
  done
done
command -v sta >/dev/null || fail "sta is not on PATH"

session_threads=$(( threads / jobs ))
[ "$session_threads" -ge 1 ] || session_threads=1

# The folder is cleared first, so it must be a build folder
case "$out" in
  build/?*|*/build/?*) ;;
  *) fail "OUT=$out is not under build/" ;;
esac
rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One session for each level, mode and corner. The lane alone is timed
# beside the flat top so that hold inside the lanes can be compared.
run_session() {
  local level=$1 mode=$2 corner=$3
  local folder=$out/$level/$mode/$corner
  local start
  mkdir -p "$folder"
  start=$(date +%s)
  FLAT_LEVEL=$level FLAT_MODE=$mode FLAT_CORNER=$corner \
  FLAT_SDC=$constraints/spl_${level}_$mode.sdc FLAT_OUT=$folder \
  FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$top_spef \
  FLAT_LANE_NETLIST=$lane_netlist FLAT_LANE_SPEF=$lane_spef \
  FLAT_NO_SPEF=$no_spef FLAT_THREADS=$session_threads \
    sta -no_splash -exit "$script" >"$folder/session.log" 2>&1
  echo $? >"$folder/rc"
  echo $(( $(date +%s) - start )) >"$folder/seconds"
  echo "$level $mode $corner: exit $(cat "$folder/rc") after $(cat "$folder/seconds") s"
}

sessions=""
for mode in $modes; do
  for corner in $corners; do
    sessions="$sessions top:$mode:$corner lane:$mode:$corner"
  done
done

for session in $sessions; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_session ${session//:/ } &
done
wait

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

value() {
  awk -v key="$2" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' "$1"
}

# A figure that is missing or not a number stops the check
figure() {
  local text
  text=$(value "$1" "$2")
  [[ "$text" =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || fail "cannot parse $2 in $1"
  echo "$text"
}

failed=0
for session in $sessions; do
  folder=$out/${session//://}
  summary=$folder/summary.txt
  if [ "$(cat "$folder/rc" 2>/dev/null)" != 0 ]; then
    echo "session ${session//:/ } failed:"
    grep -E "FLAT FAIL|^Error" "$folder/session.log" | head -5 | sed 's/^/  /'
    failed=1
  elif [ "$(value "$summary" status)" != complete ]; then
    echo "session ${session//:/ } left no complete summary ($summary)"
    failed=1
  fi
done
[ "$failed" = 0 ] || fail "not every session ran (logs under $out)"

lanes="u_lane0 u_lane1 u_lane2 u_lane3"
table=$out/summary.txt
{
  echo "Flat timing of spl_top with the lane netlist in ${lanes// /, }"
  echo
  echo "top netlist   $top_netlist"
  echo "lane netlist  $lane_netlist"
  if [ "$no_spef" = 1 ]; then
    echo "parasitics    NONE (FLAT_NO_SPEF=1, development only, not a result)"
  else
    echo "parasitics    $top_spef, $lane_spef read once per lane"
  fi
  echo
  echo "Slack in ps. Lane hold is the worst hold check between two registers of"
  echo "one lane, flat over the four lanes and for the lane netlist alone."
  echo
  printf "%-6s %-6s %10s %14s %10s %14s %10s %10s %8s %8s\n" \
    mode corner setup_wns setup_tns hold_wns hold_tns lane_flat lane_alone delta seconds
  for mode in $modes; do
    for corner in $corners; do
      top=$out/top/$mode/$corner/summary.txt
      lane=$out/lane/$mode/$corner/summary.txt
      flat=""
      for lane_name in $lanes; do
        slack=$(figure "$top" "lane_hold_internal_ps.$lane_name") || exit 1
        if [ -z "$flat" ] || awk -v a="$slack" -v b="$flat" 'BEGIN { exit !(a < b) }'; then
          flat=$slack
        fi
      done
      alone=$(figure "$lane" lane_hold_internal_ps.spl_lane) || exit 1
      row="$mode $corner"
      for key in setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps; do
        row="$row $(figure "$top" "$key")" || exit 1
      done
      printf "%-6s %-6s %10s %14s %10s %14s %10s %10s %8.1f %8s\n" $row \
        "$flat" "$alone" "$(awk -v a="$flat" -v b="$alone" 'BEGIN { print a - b }')" \
        "$(cat "$out/top/$mode/$corner/seconds")"
    done
  done
  echo
  echo "Worst hold by lane in ps, between its own registers (internal) and at"
  echo "any endpoint inside it (endpoint), against the lane alone."
  echo
  printf "%-6s %-6s %-10s %10s %10s\n" mode corner lane internal endpoint
  for mode in $modes; do
    for corner in $corners; do
      top=$out/top/$mode/$corner/summary.txt
      lane=$out/lane/$mode/$corner/summary.txt
      for lane_name in $lanes alone; do
        summary=$top
        scope=$lane_name
        if [ "$lane_name" = alone ]; then
          summary=$lane
          scope=spl_lane
        fi
        internal=$(figure "$summary" "lane_hold_internal_ps.$scope") || exit 1
        endpoint=$(figure "$summary" "lane_hold_endpoint_ps.$scope") || exit 1
        printf "%-6s %-6s %-10s %10s %10s\n" "$mode" "$corner" "$lane_name" "$internal" "$endpoint"
      done
    done
  done
  echo
  echo "Worst paths"
  echo
  for mode in $modes; do
    for corner in $corners; do
      top=$out/top/$mode/$corner/summary.txt
      printf "%-6s %-6s %-6s %s\n" "$mode" "$corner" setup "$(value "$top" setup_worst_path)"
      printf "%-6s %-6s %-6s %s\n" "$mode" "$corner" hold "$(value "$top" hold_worst_path)"
    done
  done
} >"$table"

cat "$table"
echo

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# Setup and hold of the flat top at every mode and corner. The lane alone
# is timed only for the comparison of lane hold above.
checked=0
negative=0
for mode in $modes; do
  for corner in $corners; do
    top=$out/top/$mode/$corner/summary.txt
    for check in setup hold; do
      slack=$(figure "$top" "${check}_wns_ps") || exit 1
      checked=$((checked + 1))

      # The sign is tested, not the number, so that a miss which rounds
      # to -0.0 still fails
      if [[ "$slack" == -* ]]; then
        negative=$((negative + 1))
        echo "FLAT FAIL: $mode $corner $check slack $slack ps, $(value "$top" "${check}_worst_path")"
      fi
    done
  done
done
[ "$checked" -gt 0 ] || fail "no mode or corner was timed (FLAT_MODES '$modes', FLAT_CORNERS '$corners')"

if [ "$no_spef" = 1 ]; then
  loud_note
fi
[ "$negative" = 0 ] || fail "$negative of $checked slacks are negative (figures in $table)"
[ "$no_spef" = 0 ] || fail "timed without parasitics, which is never a pass (figures in $table)"
echo "FLAT PASS: setup and hold met in modes $modes at corners $corners (figures in $table)"
