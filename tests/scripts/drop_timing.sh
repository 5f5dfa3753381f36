#!/bin/bash
# The timing check under IR drop must fail when every drop of the map is scaled up to the
# characterized 3%, and must not run on a missing map, an instance without a drop or an
# empty voltage file. The inputs are those of scripts/checks.sh.
set -u
cd "$(dirname "$0")/../.."
work=build/checks_drop/test_drop_timing
rm -rf "$work"
mkdir -p "$work"
map=build/checks/drop_map.csv
top=build/signoff/celaeno_lpm
pipe=build/signoff/lpm_pipe
openroad="openroad -no_init -no_splash -exit -threads 4 -python"
export FLAT_MODES=func FLAT_CORNERS=SS FLAT_DROP_SCALE=1.25
if [ ! -s "$map" ]; then
  echo "FAIL: $map is missing, run scripts/checks.sh drop_map first"
  exit 1
fi

# Bad maps
# The scaled map puts 3% at every instance once the check's own 1.25 is applied.
awk -F, -v OFS=, '/^#/ || $1 == "instance" {print; next} {$NF = sprintf("%.5f", 3.0 / 1.25); print}' \
  "$map" > "$work/scaled.csv"
awk 'NR != 3' "$map" > "$work/short.csv"

# Voltage map with its instance rows cut off
mkdir -p "$work/empty_top/ir"
cp "$top"/ir/*.tcl "$work/empty_top/ir/"
for csv in "$top"/ir/*.voltage.csv; do
  head -1 "$csv" > "$work/empty_top/ir/$(basename "$csv")"
done

# expect STATUS NAME COMMAND...
failed=0
expect() {
  local status=$1 name=$2
  shift 2
  "$@" > "$work/$name.txt" 2>&1
  local code=$?
  grep -E "setup_func_SS_wns_ps|^drop_|cannot|could not|instances have no" "$work/$name.txt" | head -4
  echo "$name: exit $code, expected $status"
  if [ "$code" -ne "$status" ]; then
    failed=1
  fi
}

FLAT_OUT=$work/good FLAT_DROP_MAP=$map scripts/flat_sta.sh flat_timing > "$work/good.txt" 2>&1
good_status=$?
expect 1 scaled env FLAT_OUT=$work/scaled FLAT_DROP_MAP=$work/scaled.csv scripts/flat_sta.sh flat_timing
expect 2 short env FLAT_OUT=$work/short FLAT_DROP_MAP=$work/short.csv scripts/flat_sta.sh flat_timing
expect 2 missing env FLAT_OUT=$work/missing FLAT_DROP_MAP=$work/none.csv scripts/flat_sta.sh flat_timing
expect 2 empty_voltage $openroad scripts/drop_map.py "$work/empty_top" "$pipe" build/celaeno_lpm/6_final.odb \
  build/lpm_pipe/6_final.odb "$work/empty.csv"

good=$(awk '$1 == "setup_func_SS_wns_ps" {print $2}' "$work/good.txt")
bad=$(awk '$1 == "setup_func_SS_wns_ps" {print $2}' "$work/scaled.txt")
echo "map as built: exit $good_status, setup WNS ${good:-none} ps; scaled to 3%: setup WNS ${bad:-none} ps"
if [ -z "$good" ] || [ -z "$bad" ] || ! awk -v good="$good" -v bad="$bad" 'BEGIN {exit !(bad < good - 10)}'; then
  echo "FAIL: the scaled map did not lower the setup WNS by 10 ps or more"
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "FAIL: the check did not reject every bad input"
  exit 1
fi
echo "PASS: the check rejected the scaled map, the short map, the missing map and the empty voltage file"
