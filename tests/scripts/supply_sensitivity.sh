#!/bin/bash
# supply_sensitivity.py must fail on a missing model, simulator or operating point, and on a committed table that differs.
set -u
cd "$(dirname "$0")/../.."
work=build/checks_figures/test_supply_sensitivity
python=${PYTHON_EXE:-python3}
pdk=${PDK_ROOT:-/opt/pdk}/asap7
rm -rf "$work"
mkdir -p "$work/points" "$work/pdk/asap7/models/ngspice"

# Kit without the FF model card
ln -s "$pdk/models/osdi" "$work/pdk/asap7/models/osdi"
ln -s "$pdk/netlist" "$work/pdk/asap7/netlist"
ln -s "$pdk/models/ngspice/7nm_SS.pm" "$work/pdk/asap7/models/ngspice/7nm_SS.pm"

# Operating points of every cell but the scan flop
for corner in SS FF; do
  {
    echo "# cell	instances	input_slew_ps	data_slew_ps	load_ff"
    for cell in BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL BUFx2_ASAP7_75t_R \
      INVx2_ASAP7_75t_L INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_L \
      AOI21x1_ASAP7_75t_R ICGx4_ASAP7_75t_R; do
      echo "$cell	10	30.0	-	5.0"
    done
    echo "DFFHQNx1_ASAP7_75t_L	10	40.0	30.0	1.5"
  } > "$work/points/points_$corner.tsv"
done

# Committed tables: one ratio changed, and one without the line naming its generator
sed 's/^SS,gate,1.0000,\([0-9.]*\),/SS,gate,1.0000,1.0100,/' flow/supply_sensitivity.csv > "$work/changed.csv"
tail -n +2 flow/supply_sensitivity.csv > "$work/unnamed.csv"
cmp -s flow/supply_sensitivity.csv "$work/changed.csv" && { echo "FAIL: could not change the table"; exit 1; }

# expect STATUS LABEL COMMAND...
expect() {
  status=$1
  label=$2
  shift 2
  output=$("$@" 2>&1)
  code=$?
  echo "$output" | grep -E "^SUPPLY SENSITIVITY|^  " | head -3
  if [ "$code" -ne "$status" ]; then
    echo "FAIL: supply_sensitivity.py exited $code on $label, expected $status"
    exit 1
  fi
}

expect 2 "a kit without 7nm_FF.pm" \
  "$python" scripts/supply_sensitivity.py --build "$work/run" --points "$work/points" --pdk-root "$work/pdk"
expect 2 "a PATH without ngspice" \
  env PATH=/usr/bin:/bin "$python" scripts/supply_sensitivity.py --build "$work/run" --points "$work/points"
expect 2 "points without SDFHx1" \
  "$python" scripts/supply_sensitivity.py --build "$work/run" --points "$work/points"
expect 0 "the committed table against itself" \
  "$python" scripts/supply_sensitivity.py --check --generated flow/supply_sensitivity.csv
expect 1 "a committed table with one ratio changed" \
  "$python" scripts/supply_sensitivity.py --check --generated flow/supply_sensitivity.csv --committed "$work/changed.csv"
expect 2 "a committed table without its generator line" \
  "$python" scripts/supply_sensitivity.py --check --generated flow/supply_sensitivity.csv --committed "$work/unnamed.csv"
echo "PASS: supply_sensitivity.py rejected a missing model, simulator and operating point, and a changed or unnamed table"
