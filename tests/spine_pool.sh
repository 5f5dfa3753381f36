#!/bin/sh
# Usage: tests/spine_pool.sh
#   Directed test of lpm_spine alone under Verilator (tests/spine_pool_tb.sv).
set -u

cd "$(dirname "$0")/.."
work=build/spine_pool
rm -rf "$work"
mkdir -p "$work"

sources="rtl/lpm_pkg.sv $(ls rtl/*.sv | grep -v '/lpm_pkg.sv$')"
if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --top-module spine_pool_tb --Mdir "$work/obj" -o spine_pool_tb \
    $sources tb/models/*.sv tests/spine_pool_tb.sv > "$work/build.log" 2>&1; then
  grep -E "%Error" "$work/build.log" | head
  echo "SPINE-POOL FAIL: Verilator could not build the test"
  exit 1
fi

"$work/obj/spine_pool_tb" > "$work/run.log" 2>&1
grep -E "lookups per cycle|uncontended|SPINE-POOL|%Error" "$work/run.log"
grep -q "^SPINE-POOL PASS" "$work/run.log"
