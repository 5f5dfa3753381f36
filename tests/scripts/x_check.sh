#!/bin/bash
# tests/x_check.sh on a power-up with too short a reset overlap and on RTL with one reset
# taken out
set -u
cd "$(dirname "$0")/../.."
work=build/checks_sim/tests/x_check
rm -rf "$work"
mkdir -p "$work"

# Bad RTL
# The ROB's result flags lose their reset, so rsp_valid starts unknown.
cp -r rtl "$work/rtl"
python3 - "$work/rtl/pipe_rob.sv" <<'PY' || { echo "TEST FAIL: the bad RTL could not be written"; exit 1; }
import sys
path = sys.argv[1]
text = open(path).read()
reset = "    if (!rst_n) begin\n      done_q <= '0;\n    end else begin\n"
if reset not in text:
    sys.exit("the reset of done_q is not where it was")
open(path, "w").write(text.replace(reset, "    begin\n", 1))
PY

# expect NAME ARGUMENTS...: the check must fail
status=0
expect() {
  local name=$1
  shift
  bash tests/x_check.sh "$@" > "$work/$name.log" 2>&1
  local code=$?
  if [ "$code" -eq 0 ] || ! grep -q "X-CHECK FAIL" "$work/$name.log"; then
    echo "TEST FAIL: $name passed"
    status=1
  else
    echo "$name: failed as expected: $(grep -m1 "X-CHECK FAIL" "$work/$name.log" | sed 's/^ *//')"
  fi
}

# The core reset ends before the ring side's acknowledge is known, so the core half of the
# handshake keeps its unknown start.
expect short_overlap rtl +core_low_ns=0 +core_high_ns=11.3 +ring_low_ns=4.0 +ring_high_ns=48.8
expect missing_reset "$work/rtl"

# The RTL as it stands passes in both release orders.
if bash tests/x_check.sh rtl > "$work/both_orders.log" 2>&1; then
  echo "both_orders: $(grep -c "X-CHECK PASS" "$work/both_orders.log") of 2 passed"
else
  echo "TEST FAIL: the power-up fails in one release order"
  cat "$work/both_orders.log"
  status=1
fi

[ "$status" -eq 0 ] && echo "TEST PASS"
exit $status
