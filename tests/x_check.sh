#!/bin/sh
# Usage: tests/x_check.sh [RTL_DIR [+core_low_ns=T +core_high_ns=T +ring_low_ns=T +ring_high_ns=T]]
#   Four-state (Icarus) check that no control output is unknown after reset.
#   Without reset times, both resets are low together from 0 to 12 ns (three
#   ring_clk cycles) and the second one is released at 48.8 ns, in each order.
set -u

cd "$(dirname "$0")/.."
rtl_dir=${1:-rtl}
[ $# -gt 0 ] && shift
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

sources="$rtl_dir/lpm_pkg.sv $(ls "$rtl_dir"/*.sv | grep -v '/lpm_pkg.sv$')"
if ! iverilog -g2012 -o "$work/x_check" -s x_check_tb $sources tb/models/*.sv tests/x_check_tb.v > "$work/build.log" 2>&1; then
  grep -E ": error:" "$work/build.log"
  echo "X-CHECK FAIL: Icarus could not build $rtl_dir"
  exit 1
fi

# run NAME PLUSARGS...
status=0
run() {
  name=$1
  shift
  vvp -n "$work/x_check" "$@" > "$work/$name.log" 2>&1
  echo "$name ($*):"
  grep -v "^VCD" "$work/$name.log" | grep -E "unknown|X-CHECK" | sed 's/^/  /'
  if ! grep -q "^X-CHECK PASS" "$work/$name.log"; then
    grep -q "^X-CHECK FAIL" "$work/$name.log" || echo "  X-CHECK FAIL: no verdict"
    status=1
  fi
}

if [ $# -gt 0 ]; then
  run reset_times "$@"
else
  run ring_first +core_low_ns=0 +core_high_ns=48.8 +ring_low_ns=0 +ring_high_ns=12.0
  run core_first +core_low_ns=0 +core_high_ns=12.0 +ring_low_ns=0 +ring_high_ns=48.8
fi
exit $status
