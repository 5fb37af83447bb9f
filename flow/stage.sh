#!/usr/bin/env bash
# ============================================================================
# stage.sh
# Runs a flow stage when its inputs' content changed
# ============================================================================

# Usage: stage.sh STAMP "INPUT FILES" COMMAND...
# The stamp holds a digest of the input files' content, the earlier stages'
# stamps among them, and of the command line. File dates are not used,
# because a checkout lays every file anew, nor the dates inside a GDS
# stream (gds_digest.py). The thread count (NUM_CORES=N,
# and a sign-off run's -j N) is left out of the command's digest: a later
# stage started with another count would otherwise run every earlier stage
# again (the lane's finish stage restarted its detailed route that way, and
# the keyx lane's sign-off extraction ran again at -j 6 after -j 8).

# The body is one compound command, which bash reads whole before running
# it, so that a stage already running keeps its script when this file is
# edited (run lane-20's route stage stopped on a syntax error at its end
# after an edit in place).
{
set -euo pipefail

stamp=$1
inputs=$2
shift 2

# Under make -n the recipe is still started, because it calls make itself.
# Nothing is run or stamped then.
flags=${MAKEFLAGS:-}
flags=${flags%% *}
if [[ $flags != -* && $flags != *=* && $flags == *n* ]]; then
  echo "stage.sh: dry run of $(basename "$stamp")"
  exit 0
fi

digest=$(
  {
    for file in $inputs; do
      if [ ! -f "$file" ]; then
        echo "stage.sh: input $file is missing" >&2
        exit 1
      fi
      echo "$file"
      # A GDS stream carries the time it was written; its digest leaves
      # the dates out, so a lane written again with the same layout does
      # not make the top's ECO rounds run again.
      case $file in
        *.gds) python3 "$(dirname "$0")/gds_digest.py" "$file" || exit 1 ;;
        *) sha256sum <"$file" ;;
      esac
    done
    skip=0
    for word in "$@"; do
      if [ $skip = 1 ]; then
        skip=0
        continue
      fi
      case $word in
        NUM_CORES=*) ;;
        -j) skip=1 ;;
        *) echo "$word" ;;
      esac
    done
  } | sha256sum | cut -c1-32
)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "stage.sh: $(basename "$stamp") is up to date"
  exit 0
fi

rm -f "$stamp"
"$@"
mkdir -p "$(dirname "$stamp")"
echo "$digest" >"$stamp"
exit 0
}
