#!/bin/bash
# flat_clock.tcl must fail when one half of the core clock tree is built of the kit's
# weakest buffer. The inputs are those of scripts/flat_sta.sh, taken from the same FLAT_
# variables.
set -u
cd "$(dirname "$0")/../.."
work=build/checks_flat/test_flat_clock
rm -rf "$work"
mkdir -p "$work"
top_dir=${FLAT_TOP_DIR:-build/signoff/celaeno_lpm}
pipe_dir=${FLAT_PIPE_DIR:-build/signoff/lpm_pipe}
top_netlist=${FLAT_TOP_NETLIST:-$top_dir/layout/final.v}
pipe_netlist=${FLAT_PIPE_NETLIST:-$pipe_dir/layout/final.v}
export FLAT_CORNERS=SS

# Weak buffers
# In the upper three levels of the core clock's tree, every buffer of the first half becomes
# an HB1xp67, the weakest buffer of the kit. That half then arrives late, at the top if the
# top has a tree, else in every partition copy.
if grep -Eq '^ BUF[A-Za-z0-9_]+ clkbuf_1_0_[^ ]*core_clk' "$top_netlist"; then
  variable=FLAT_TOP_NETLIST
  netlist=$top_netlist
else
  variable=FLAT_PIPE_NETLIST
  netlist=$pipe_netlist
fi
awk '$1 ~ /^BUF/ && match($2, /^clkbuf_[1-3]_[0-9]+_/) && $2 ~ /core_clk/ {
    split($2, field, "_")
    if (field[3] < 2 ^ (field[2] - 1)) {
      sub(/^ BUF[A-Za-z0-9_]+ /, " HB1xp67_ASAP7_75t_L ")
    }
  }
  {print}' "$netlist" > "$work/weak.v"
if cmp -s "$netlist" "$work/weak.v"; then
  echo "FAIL: no buffer of the core clock tree found in $netlist"
  exit 1
fi
grep -E '^ HB1xp67_ASAP7_75t_L clkbuf_' "$work/weak.v" | cut -d' ' -f3

# The input as given and the bad one, side by side on two threads
FLAT_OUT=$work/good scripts/flat_sta.sh flat_clock > "$work/good.txt" &
good_job=$!
env "$variable=$work/weak.v" FLAT_OUT=$work/bad scripts/flat_sta.sh flat_clock > "$work/bad.txt" &
bad_job=$!
wait $good_job
good_status=$?
wait $bad_job
bad_status=$?

figure() {
  awk -v key="$1" '$1 == key {print $2}' "$2"
}
echo "input as given: exit $good_status, insertion $(figure core_clk_SS_insertion_ps "$work/good.txt") ps, skew $(figure core_clk_SS_skew_ps "$work/good.txt") ps"
echo "weak buffers:   exit $bad_status, insertion $(figure core_clk_SS_insertion_ps "$work/bad.txt") ps, skew $(figure core_clk_SS_skew_ps "$work/bad.txt") ps"
if [ "$bad_status" -ne 1 ]; then
  echo "FAIL: flat_clock did not reject the weak buffers"
  exit 1
fi

# The weak buffers must show, as a later latest pin in some group of clock pins. A top
# without a tree hides them from the overall figures.
rise=$(awk '$1 !~ /^core_clk_SS_.*_ps$/ {next}
  {latest = ($3 == "to") ? $4 : $2}
  FNR == NR {good[$1] = latest; next}
  ($1 in good) && latest - good[$1] > rise {rise = latest - good[$1]}
  END {printf "%.1f", rise}' "$work/good.txt" "$work/bad.txt")
echo "largest rise of a group's latest pin: $rise ps"
if ! awk -v rise="$rise" 'BEGIN {exit !(rise >= 50)}'; then
  echo "FAIL: the weak buffers moved no group of clock pins by 50 ps or more"
  exit 1
fi
echo "PASS: flat_clock rejected the weak buffers"
