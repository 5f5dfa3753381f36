#!/bin/bash
# tests/saturation.sh on RTL whose FRAME_ERRORS or SEQ_ERRORS counter wraps instead of saturating
set -u
cd "$(dirname "$0")/../.."
work=build/checks_sim/tests/saturation
rm -rf "$work"
mkdir -p "$work"

# Bad RTL
# Each copy has one counter's saturation condition tied true, as in control mutant 108
# (FRAME_ERRORS) and its SEQ_ERRORS twin.
for counter in frame seq; do
  cp -r rtl "$work/rtl_$counter"
  python3 - "$work/rtl_$counter/ctl_registers.sv" "${counter}_errors_q != 16'hFFFF" <<'PY' \
    || { echo "TEST FAIL: the bad RTL could not be written"; exit 1; }
import sys
path, condition = sys.argv[1], sys.argv[2]
text = open(path).read()
if text.count(condition) != 1:
    sys.exit(f"'{condition}' is not in {path} once")
open(path, "w").write(text.replace(condition, "1'b1"))
PY
done

# expect NAME RTL_DIR MESSAGE: the run must fail with this message
status=0
expect() {
  local name=$1
  bash tests/saturation.sh "$2" "$work/$name" > "$work/$name.log" 2>&1
  local code=$?
  if [ "$code" -eq 0 ] || ! grep -qF "BENCH FAIL $3" "$work/$name/run.log"; then
    echo "TEST FAIL: $name was not rejected for '$3'"
    status=1
  else
    echo "$name: failed as expected: $(grep -m1 "BENCH FAIL" "$work/$name/run.log")"
  fi
}

expect frame_wraps "$work/rtl_frame" "FRAME_ERRORS after 65,539 short packets (register 06) reads 0003"
expect seq_wraps "$work/rtl_seq" "SEQ_ERRORS after 65,539 sequence gaps (register 05) reads 0003"

# The RTL as it stands passes.
if bash tests/saturation.sh rtl "$work/as_is" > "$work/as_is.log" 2>&1; then
  echo "as_is: $(tail -n 1 "$work/as_is.log")"
else
  echo "TEST FAIL: the saturation run fails on the RTL"
  tail -n 20 "$work/as_is.log"
  status=1
fi

[ "$status" -eq 0 ] && echo "TEST PASS"
exit $status
