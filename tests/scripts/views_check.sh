#!/bin/bash
# scripts/views_check.py on a partition model with the 10 fF port load counted twice
set -u

cd "$(dirname "$0")/../.."
abstract=${1:-build/celaeno_lpm/abstract/lpm_pipe_slow.lib}
signoff=${2:-build/signoff/celaeno_lpm/report.json}
work=${VIEWS_CHECK_TEST_DIR:-build/checks_figures/test_views_check}
rm -rf "$work"
mkdir -p "$work"

# Test inputs
# The faulty model starts from the abstract, which the hand-off models must equal. Every
# delay and transition table of an output pin is read again at its load plus 10 fF, with
# linear interpolation and the last segment extended past the last index. The rounded
# copy gives every table value to 0.001 ps, and the read-backs are written from the
# sign-off figures in the format of flow/scripts/views_read.tcl.
python3 - "$abstract" "$signoff" "$work" <<'EOF' || { echo "TEST FAIL: the test inputs could not be written"; exit 1; }
import json
import re
import sys
from pathlib import Path

abstract, signoff, work = sys.argv[1], sys.argv[2], Path(sys.argv[3])
lines = Path(abstract).read_text().splitlines(keepends=True)
EXTRA_LOAD_FF = 10.0


def interpolate(index, values, load):
    segment = len(index) - 2
    for k in range(len(index) - 1):
        if load <= index[k + 1]:
            segment = k
            break
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def numbers(line):
    return [float(item) for item in re.search(r'\("([^"]*)"\)', line).group(1).split(",")]


# Faulty model
faulty = list(lines)
direction = None
output_arcs = set()
tables = 0
for number, line in enumerate(lines):
    if re.match(r'\s*pin\("', line):
        pin = re.search(r'pin\("([^"]+)"\)', line).group(1)
        direction = None
    found = re.match(r'\s*direction : (\w+);', line)
    if found:
        direction = found.group(1)
    if direction != "output" or not re.match(r'\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(', line):
        continue
    index_line, values_line = lines[number + 1], lines[number + 2]
    if "index_1(" not in index_line or "values(" not in values_line:
        sys.exit(f"{abstract} line {number + 1}: an output table without its own index")
    index, values = numbers(index_line), numbers(values_line)
    shifted = [interpolate(index, values, load + EXTRA_LOAD_FF) for load in index]
    indent = values_line[:values_line.index("values")]
    faulty[number + 2] = indent + 'values("' + ",".join(f"{value:.5f}" for value in shifted) + '");\n'
    output_arcs.add(pin)
    tables += 1
if not tables:
    sys.exit(f"{abstract} has no output tables")
(work / "faulty.lib").write_text("".join(faulty))
(work / "output_pins.txt").write_text("\n".join(sorted(output_arcs)) + "\n")

# Rounded copy
rounded = [re.sub(r'values\("([^"]*)"\)', lambda found: 'values("' + ", ".join(
    f"{round(float(item), 3):.5f}" for item in found.group(1).split(",")) + '")', line) for line in lines]
(work / "rounded.lib").write_text("".join(rounded))

# One arc less: the clock arc of scan_out[1] is left out.
text = "".join(lines)
start = text.index('pin("scan_out[1]")')
start = text.index("timing()", start)
end = text.index("\n      }\n", start) + len("\n      }\n")
(work / "missing_arc.lib").write_text(text[:text.rindex("\n", 0, start) + 1] + text[end:])
(work / "truncated.lib").write_text(text[:len(text) // 2])

# Read-backs from the sign-off figures
figures = json.loads(Path(signoff).read_text())["figures"]
setup = 1000 * figures["setup_slack_func_SS_ns"]
hold = 1000 * figures["hold_slack_func_FF_ns"]
good = f"func slow setup {setup:.1f} ps at scan_out[9]\nfunc fast hold {hold:.1f} ps at u_pipe3/upd_data[56]\n"
(work / "good" / "7_views_func.txt").parent.mkdir()
(work / "good" / "7_views_func.txt").write_text("4 lpm_pipe placed from its LEF view and timed by its slow and fast models\n" + good)
(work / "late" / "7_views_func.txt").parent.mkdir()
(work / "late" / "7_views_func.txt").write_text(
    f"func slow setup {setup - 20.2:.1f} ps at scan_out[9]\nfunc fast hold {hold:.1f} ps at u_pipe3/upd_data[56]\n")
(work / "nohold" / "7_views_func.txt").parent.mkdir()
(work / "nohold" / "7_views_func.txt").write_text(good.splitlines(keepends=True)[0])
(work / "unparsed" / "7_views_func.txt").parent.mkdir()
(work / "unparsed" / "7_views_func.txt").write_text(good + "func slow setup n/a\n")
report = json.loads(Path(signoff).read_text())
del report["figures"]["hold_slack_func_FF_ns"]
(work / "nofigure.json").write_text(json.dumps(report))
EOF

status=0
check() {
  local case=$1 want=$2
  shift 2
  python3 scripts/views_check.py "$@" > "$work/$case.log" 2>&1
  local got=$?
  if [ "$got" -ne "$want" ]; then
    echo "FAIL $case: exit $got, expected $want"
    tail -5 "$work/$case.log"
    status=1
  else
    echo "ok $case: exit $got, $(tail -1 "$work/$case.log")"
  fi
}

# Good inputs
check good 0 --model slow "$work/rounded.lib" "$abstract" --slack "$signoff" "$work/good/7_views_func.txt"

# Faults
check double_load 1 --model slow "$work/faulty.lib" "$abstract"
check late_readback 1 --slack "$signoff" "$work/late/7_views_func.txt"

# Inputs the check cannot decide on
check missing_arc 2 --model slow "$abstract" "$work/missing_arc.lib"
check truncated 2 --model slow "$work/truncated.lib" "$abstract"
check missing_model 2 --model slow "$work/absent.lib" "$abstract"
check no_hold_line 2 --slack "$signoff" "$work/nohold/7_views_func.txt"
check unparsed_line 2 --slack "$signoff" "$work/unparsed/7_views_func.txt"
check no_figure 2 --slack "$work/nofigure.json" "$work/good/7_views_func.txt"

# The faulty model must fail at every output pin, scan_out[1] among them.
failed=$(grep -c "FAIL arc .* from core_clk rising_edge" "$work/double_load.log")
outputs=$(wc -l < "$work/output_pins.txt")
grep "FAIL arc scan_out\[1\] " "$work/double_load.log"
if ! grep -q "FAIL arc scan_out\[1\] from core_clk rising_edge" "$work/double_load.log" || [ "$failed" -ne "$outputs" ]; then
  echo "TEST FAIL: the double load fails $failed arcs of $outputs output pins, or not scan_out[1]"
  status=1
fi
if ! grep -q "FAIL func setup at slow" "$work/late_readback.log"; then
  echo "TEST FAIL: the late read-back does not name func setup"
  status=1
fi

[ "$status" -eq 0 ] && echo "TEST PASS" || echo "TEST FAIL"
exit $status
