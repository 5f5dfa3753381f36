#!/bin/bash
# The project's own checks on the built levels and their sign-off runs.
# Usage: scripts/checks.sh [NAME ...]; exits 1 if any check misses or cannot run.
set -u
cd "$(dirname "$0")/.."
out=build/checks
mkdir -p "$out"
top=build/signoff/celaeno_lpm
pipe=build/signoff/lpm_pipe
openroad="openroad -no_init -no_splash -exit -threads 4 -python"
export FLAT_TOP_DIR=$top FLAT_PIPE_DIR=$pipe
drop="FLAT_DROP_SCALE=1.25 FLAT_DROP_MAP=$out/drop_map.csv"

declare -A commands=(
  [macro_power]="python3 scripts/macro_power.py $top $pipe"
  [ir_drop_sum]="$openroad scripts/ir_sum.py $top $pipe build/celaeno_lpm/6_final.odb"
  [virus_activity]="python3 scripts/virus_activity.py"
  [layout_pipe]="$openroad scripts/layout_figures.py build/lpm_pipe/6_final.odb"
  [layout_top]="$openroad scripts/layout_figures.py build/celaeno_lpm/6_final.odb"
  [flat_timing]="scripts/flat_sta.sh flat_timing"
  [flat_functional]="scripts/flat_sta.sh flat_functional"
  [flat_clock]="scripts/flat_sta.sh flat_clock"
  [bist_active_paths]="scripts/flat_sta.sh bist_paths"
  [scan_shift]="python3 scripts/scan_shift.py"
  [scan_isolation]="python3 scripts/scan_isolation.py"
  [x_check]="bash tests/x_check.sh"
  [saturation]="bash tests/saturation.sh"
  [gatesim_bist]="python3 scripts/gatesim_bist.py"
  [drop_map]="$openroad scripts/drop_map.py $top $pipe build/celaeno_lpm/6_final.odb build/lpm_pipe/6_final.odb $out/drop_map.csv"
  [drop_timing]="env $drop FLAT_OUT=build/checks_drop scripts/flat_sta.sh flat_timing"
  [drop_functional]="env $drop FLAT_OUT=build/checks_drop scripts/flat_sta.sh flat_functional"
  [drop_clock]="env $drop FLAT_OUT=build/checks_drop scripts/flat_sta.sh flat_clock"
)
order=(macro_power ir_drop_sum virus_activity layout_pipe layout_top flat_timing flat_functional flat_clock
       bist_active_paths scan_shift scan_isolation x_check saturation gatesim_bist drop_map drop_timing drop_functional drop_clock)
[ $# -gt 0 ] && order=("$@")

status=0
for name in "${order[@]}"; do
  if [ -z "${commands[$name]:-}" ]; then
    echo "ERROR $name: no such check"
    status=1
    continue
  fi
  start=$SECONDS
  ${commands[$name]} > "$out/$name.log" 2>&1
  code=$?
  case $code in
    0) verdict=PASS ;;
    1) verdict=FAIL; status=1 ;;
    *) verdict=ERROR; status=1 ;;
  esac
  echo "$verdict $name ($((SECONDS - start)) s, $out/$name.log)"
  grep -v '^\s*$' "$out/$name.log" | tail -n 12 | sed 's/^/    /'
done
exit $status
