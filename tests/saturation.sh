#!/bin/bash
# Usage: tests/saturation.sh [RTL_DIR [WORK_DIR]]
#   The bench's saturation run (both error counters to 0xFFFF), too long for sign-off's bench budget.
set -u
cd "$(dirname "$0")/.."
rtl_dir=${1:-rtl}
work=${2:-build/saturation}
rm -rf "$work"
mkdir -p "$work"

# Sources as listed in design.json, with the RTL taken from RTL_DIR
sources=$(python3 - "$rtl_dir" <<'PY'
import glob, json, sys
rtl = sys.argv[1].rstrip("/")
design = json.load(open("design.json"))
files = []
for pattern in design["files"]:
    if pattern.startswith("rtl/"):
        pattern = rtl + pattern[3:]
    files += sorted(glob.glob(pattern))
files += sorted(glob.glob("tb/models/*.sv")) + design["bench"]["files"]
print(" ".join(dict.fromkeys(files)))
PY
) || { echo "BENCH FAIL: design.json could not be read"; exit 1; }

# Build with sign-off's bench options
start=$SECONDS
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench \
    --top-module celaeno_lpm_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
    --output-split-cfuncs 1000 -Itb -I"$rtl_dir" --Mdir "$work/obj" $sources > "$work/build.log" 2>&1 \
  || ! make -s -C "$work/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$work/build.log" 2>&1; then
  grep -E "%Error|error:" "$work/build.log" | head -n 20
  echo "BENCH FAIL: the bench could not be built from $rtl_dir"
  exit 1
fi
echo "build: $((SECONDS - start)) s"

# Run
start=$SECONDS
"$work/obj/bench" +verilator+seed+1 +verilator+quiet +test=saturation +period_ns=0.833 > "$work/run.log" 2>&1
echo "run: $((SECONDS - start)) s"

# Verilator's own lines start with a dash, so the verdict is the last line of the bench's.
grep -v "^- " "$work/run.log" | grep -v "^\s*$" | tail -n 20
verdict=$(grep -v "^- " "$work/run.log" | grep -v "^\s*$" | tail -n 1)
[ "$verdict" = "BENCH PASS" ]
