#!/bin/bash
# scripts/scan_isolation.py on the final netlists and on copies in which scan_in leaks into two registers
set -u

cd "$(dirname "$0")/../.."
top=${1:-build/celaeno_lpm/6_final.v}
partition=${2:-build/lpm_pipe/6_final.v}
work=build/checks_sim/scan_isolation_test
rm -rf "$work"
mkdir -p "$work"

# Faulty copies
# In the top, the first flop of the ring_clk chain gets SE tied high, so it loads
# scan_in[26] on every ring_clk edge. In the partition, the SI net of the first flop of
# chain 2 is joined through an XOR2 to the D input of an ungated flop on chain 1, which
# shows up in all four partitions. The tracer still finds all chains in both copies.
python3 - "$top" "$partition" "$work" <<'EOF' || { echo "TEST FAIL: the faulty netlists could not be written"; exit 1; }
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, "scripts")
import scan_shift

top, partition, work = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
library = scan_shift.Library(os.environ["FLOW_HOME"])


def block(netlist, name):
    return re.search(r"(\\?" + re.escape(name) + r"\s+\()(.*?)\);", netlist, re.S)


def net_of(netlist, name, pin):
    return re.search(r"\." + pin + r"\(([^()]*)\)", block(netlist, name).group(2)).group(1).strip()


def reconnect(netlist, name, pin, net):
    found = block(netlist, name)
    body = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", found.group(2), count=1)
    return netlist[:found.start(2)] + body + netlist[found.end(2):]


def gated(design, index):
    node = design.net(index, "CLK")
    while True:
        driver = design.drivers[node][0]
        if driver[0] == "port":
            return False
        kind = design.kind(driver[0])
        if kind == "gate":
            return True
        node = design.net(driver[0], "A")


# Top: SE of the first ring_clk chain flop tied high
modules = scan_shift.read_netlist(top)
modules.update(scan_shift.read_netlist(partition))
design = scan_shift.Design(modules, "celaeno_lpm", library)
chains, errors = scan_shift.trace_chains(design, "scan_in", "scan_out")
if errors or len(chains) != 27:
    sys.exit(f"the top does not trace cleanly: {errors[:3]}")
ring_flop = design.name(chains[26]["flops"][0])
text = top.read_text()
faulty = reconnect(text, ring_flop, "SE", "1'b1")

# Partition: chain 2 scan input into the data input of an ungated chain 1 flop
pipe = scan_shift.Design(scan_shift.read_netlist(partition), "lpm_pipe", library)
chains, errors = scan_shift.trace_chains(pipe, "scan_in", "scan_out")
if errors or len(chains) != 4:
    sys.exit(f"the partition does not trace cleanly: {errors[:3]}")
pipe_flop = next(pipe.name(index) for index in chains[1]["flops"][100:] if not gated(pipe, index))
scan_net = net_of(partition.read_text(), pipe.name(chains[2]["flops"][0]), "SI")
text = partition.read_text()
data_net = net_of(text, pipe_flop, "D")
faulty_partition = reconnect(text, pipe_flop, "D", "scan_leak")
faulty_partition = faulty_partition.replace(" input core_clk;\n", " input core_clk;\n wire scan_leak;\n", 1)
gate = f" XOR2xp5_ASAP7_75t_R scan_leak_gate (.A({data_net}),\n    .B({scan_net}),\n    .Y(scan_leak));\n"
start = faulty_partition.index("module lpm_pipe")
end = faulty_partition.index("endmodule", start)
faulty_partition = faulty_partition[:end] + gate + faulty_partition[end:]

if faulty == top.read_text() or "scan_leak_gate" not in faulty_partition:
    sys.exit("a fault changed nothing")
(work / "top.v").write_text(faulty)
(work / "partition.v").write_text(faulty_partition)
(work / "expected.txt").write_text(f"leak at flop {ring_flop},\n" +
                                   "".join(f"leak at flop u_pipe{k}/{pipe_flop},\n" for k in range(4)))
print(f"faults: SE of {ring_flop} tied high; {scan_net} into D of {pipe_flop} through an XOR2")
EOF

# A missing netlist cannot be judged
status=0
python3 scripts/scan_isolation.py --partition "$work/missing.v" --out "$work/missing" > "$work/missing.log" 2>&1
code=$?
if [ $code -ne 2 ]; then
  echo "TEST FAIL: a missing netlist gave exit code $code, not 2"
  status=1
else
  echo "missing: $(tail -1 "$work/missing.log")"
fi

# The faulty copies must fail, naming every planted leak
python3 scripts/scan_isolation.py --top "$work/top.v" --partition "$work/partition.v" --out "$work/faulty" \
  > "$work/faulty.log" 2>&1
code=$?
if [ $code -ne 1 ]; then
  echo "TEST FAIL: the faulty netlists gave exit code $code, not 1"
  tail -5 "$work/faulty.log"
  status=1
else
  while read -r expected; do
    if grep -q -F -- "$expected" "$work/faulty.log"; then
      echo "faulty: $(grep -m1 -F -- "$expected" "$work/faulty.log")"
    else
      echo "TEST FAIL: the faulty run does not report '$expected'"
      status=1
    fi
  done < "$work/expected.txt"
fi

# The final netlists pass, so each failure above comes from its fault.
python3 scripts/scan_isolation.py --top "$top" --partition "$partition" > "$work/original.log" 2>&1
code=$?
if [ $code -eq 0 ]; then
  echo "original: $(tail -1 "$work/original.log")"
else
  echo "TEST FAIL: the final netlists gave exit code $code"
  tail -5 "$work/original.log"
  status=1
fi

[ $status -eq 0 ] && echo "TEST PASS"
exit $status
