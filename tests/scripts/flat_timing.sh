#!/bin/bash
# flat_timing.tcl must fail when the core clock period is cut from 833 ps to 400 ps.
# The inputs are those of scripts/flat_sta.sh, taken from the same FLAT_ variables.
set -u
cd "$(dirname "$0")/../.."
work=build/checks_flat/test_flat_timing
rm -rf "$work"
mkdir -p "$work/constraints"
design=${FLAT_DESIGN:-celaeno_lpm}
prefix=${FLAT_SDC_PREFIX:-constraints/${design}_}
export FLAT_MODES=func FLAT_CORNERS=SS

# Constraints with the short period
# The partition's mode files source their flow file by path, so the copies point at each other.
for sdc in "$(dirname "$prefix")"/*.sdc; do
  sed -e 's/set core_period 833/set core_period 400/' -e 's/-period 833 /-period 400 /' \
    -e "s#source $(dirname "$prefix")/#source $work/constraints/#" "$sdc" > "$work/constraints/$(basename "$sdc")"
done
if cat "$work"/constraints/*.sdc | cmp -s - <(cat "$(dirname "$prefix")"/*.sdc); then
  echo "FAIL: the period edit did not apply"
  exit 1
fi

# The input as given and the bad one, side by side on two threads
FLAT_OUT=$work/good scripts/flat_sta.sh flat_timing > "$work/good.txt" &
good_job=$!
FLAT_OUT=$work/bad FLAT_SDC_PREFIX=$work/constraints/$(basename "$prefix") \
  scripts/flat_sta.sh flat_timing > "$work/bad.txt" &
bad_job=$!
wait $good_job
good_status=$?
wait $bad_job
bad_status=$?

good=$(awk '$1 == "setup_func_SS_wns_ps" {print $2}' "$work/good.txt")
bad=$(awk '$1 == "setup_func_SS_wns_ps" {print $2}' "$work/bad.txt")
echo "input as given: exit $good_status, setup WNS ${good:-none} ps"
echo "400 ps period:  exit $bad_status, setup WNS ${bad:-none} ps"
if [ "$bad_status" -ne 1 ] || [ -z "$good" ] || [ -z "$bad" ]; then
  echo "FAIL: flat_timing did not reject the short period"
  exit 1
fi
if ! awk -v good="$good" -v bad="$bad" 'BEGIN {exit !(bad < 0 && bad < good - 300)}'; then
  echo "FAIL: the short period did not lower the setup WNS by 300 ps or more"
  exit 1
fi
echo "PASS: flat_timing rejected the short period"
