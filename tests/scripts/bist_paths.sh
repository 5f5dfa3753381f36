#!/bin/bash
# bist_paths.tcl must fail when a BIST-active register is renamed, and when a false path
# cuts its paths. The inputs are those of scripts/flat_sta.sh, taken from the same FLAT_
# variables.
set -u
cd "$(dirname "$0")/../.."
work=build/checks_flat/test_bist_paths
rm -rf "$work"
mkdir -p "$work/constraints"
design=${FLAT_DESIGN:-celaeno_lpm}
prefix=${FLAT_SDC_PREFIX:-constraints/${design}_}
top_dir=${FLAT_TOP_DIR:-build/signoff/celaeno_lpm}
pipe_dir=${FLAT_PIPE_DIR:-build/signoff/lpm_pipe}
top_netlist=${FLAT_TOP_NETLIST:-$top_dir/layout/final.v}
pipe_netlist=${FLAT_PIPE_NETLIST:-$pipe_dir/layout/final.v}
top_register=${FLAT_BIST_REGISTER:-bist_active_reg}
pipe_register=${FLAT_PIPE_BIST_REGISTER:-ctl_bist_busy_reg}
export FLAT_CORNERS=SS

# Renamed register
# The partition's register is renamed where there are partition copies, else the top's,
# in the netlist and in the SPEF alike.
if [ "${FLAT_PIPES:-}" = none ]; then
  level=TOP
  netlist=$top_netlist
  parasitics=${FLAT_TOP_PARASITICS:-$top_dir/parasitics}
  register=$top_register
else
  level=PIPE
  netlist=$pipe_netlist
  parasitics=${FLAT_PIPE_PARASITICS:-$pipe_dir/parasitics}
  register=$pipe_register
fi
rename="s/ $register( |\$)/ ${register%_reg}_renamed_reg\1/"
sed -E "$rename" "$netlist" > "$work/renamed.v"
if cmp -s "$netlist" "$work/renamed.v"; then
  echo "FAIL: no instance $register in $netlist"
  exit 1
fi
renamed_parasitics=none
if [ "$parasitics" != none ]; then
  renamed_parasitics=$work/parasitics
  mkdir -p "$renamed_parasitics"
  sed -E "$rename" "$parasitics/SS.spef" > "$renamed_parasitics/SS.spef"
fi

# False path from the top's register, added to copies of the mode files
for sdc in "$(dirname "$prefix")"/*.sdc; do
  sed -e "s#source $(dirname "$prefix")/#source $work/constraints/#" "$sdc" > "$work/constraints/$(basename "$sdc")"
done
echo "set_false_path -from [get_cells $top_register]" >> "$work/constraints/$(basename "$prefix")func.sdc"

env "FLAT_${level}_NETLIST=$work/renamed.v" "FLAT_${level}_PARASITICS=$renamed_parasitics" FLAT_OUT=$work/renamed scripts/flat_sta.sh bist_paths > "$work/renamed.txt" &
renamed_job=$!
FLAT_OUT=$work/false FLAT_SDC_PREFIX=$work/constraints/$(basename "$prefix") \
  scripts/flat_sta.sh bist_paths > "$work/false.txt" &
false_job=$!
wait $renamed_job
renamed_status=$?
wait $false_job
false_status=$?

missing=$(awk '$1 == "bist_SS_missing" {print $2}' "$work/renamed.txt" | head -n 1)
untimed=$(awk -v key="bist_SS_${top_register}_setup_untimed" '$1 == key {print $2}' "$work/false.txt")
echo "renamed $register: exit $renamed_status, missing ${missing:-none}"
echo "false path from $top_register: exit $false_status, setup endpoints untimed ${untimed:-none}"
if [ "$renamed_status" -ne 1 ] || [ -z "$missing" ]; then
  echo "FAIL: bist_paths did not report the renamed register"
  exit 1
fi
if [ "$false_status" -ne 1 ] || [ -z "$untimed" ] || [ "$untimed" -eq 0 ]; then
  echo "FAIL: bist_paths did not report the paths cut by the false path"
  exit 1
fi
echo "PASS: bist_paths rejected the renamed register and the false path"
