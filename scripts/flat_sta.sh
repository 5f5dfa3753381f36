#!/bin/bash
# Usage: scripts/flat_sta.sh flat_timing|flat_functional|flat_clock|bist_paths
# Exits 0 when every target holds, 1 when one misses and 2 when a session could not decide.
# The inputs are FLAT_ variables, read in scripts/flat_session.tcl.
set -u
cd "$(dirname "$0")/.."

check=${1:-}
case $check in
  flat_timing) modes=${FLAT_MODES:-func shift bist} ;;
  flat_functional) modes=${FLAT_MODES:-func bist} ;;
  flat_clock|bist_paths) modes=func ;;
  *) echo "usage: scripts/flat_sta.sh flat_timing|flat_functional|flat_clock|bist_paths" >&2; exit 2 ;;
esac
corners=${FLAT_CORNERS:-SS FF}
jobs=${FLAT_JOBS:-4}
out=${FLAT_OUT:-build/checks_flat}/$check
if ! command -v sta > /dev/null; then
  echo "$check: sta is not installed" >&2
  exit 2
fi
mkdir -p "$out"

# Sessions
# Each session runs on one thread, so that at most FLAT_JOBS threads run at once.
sessions=()
for mode in $modes; do
  for corner in $corners; do
    session=${mode}_$corner
    sessions+=("$session")
    rm -f "$out/$session.rc"
    (
      FLAT_MODE=$mode FLAT_CORNER=$corner timeout "${FLAT_TIMEOUT:-3600}" \
        sta -no_splash -no_init -threads 1 -exit "scripts/$check.tcl" \
        > "$out/$session.out" 2> "$out/$session.err"
      echo $? > "$out/$session.rc"
    ) &
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
  done
done
wait

# Verdict
# A session that crashed, timed out or wrote no verdict counts as one that could not run.
# OpenSTA sends the scripts' own messages to standard output, beside the figures.
status=0
for session in "${sessions[@]}"; do
  cat "$out/$session.out"
  code=$(cat "$out/$session.rc" 2> /dev/null || echo 2)
  case $code in
    0) ;;
    1) [ $status -eq 0 ] && status=1 ;;
    *) sed "s/^/$session: /" "$out/$session.err" >&2
       echo "$check $session could not run (exit $code)" >&2
       status=2 ;;
  esac
done
exit $status
