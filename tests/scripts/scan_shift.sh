#!/bin/bash
# scripts/scan_shift.py on the partition's netlist and on copies with one scan fault each
set -u

cd "$(dirname "$0")/../.."
netlist=${1:-build/lpm_pipe/6_final.v}
work=build/checks_sim/tests/scan_shift
rm -rf "$work"
mkdir -p "$work"

# Faulty copies
# The faults are placed by the script's own tracer, so that each one lands on a chain.
python3 - "$netlist" "$work" <<'EOF' || { echo "TEST FAIL: the faulty netlists could not be written"; exit 1; }
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, "scripts")
import scan_shift

source, work = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
design = scan_shift.Design(scan_shift.read_netlist(source), "lpm_pipe", scan_shift.Library(os.environ["FLOW_HOME"]))
chains, errors = scan_shift.trace_chains(design, "scan_in", "scan_out")
if errors or len(chains) != 4:
    sys.exit(f"the netlist does not trace cleanly: {errors}")


def net_of(index, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", block(text, index).group(2))
    return match.group(1)


def block(netlist, index):
    name = re.escape(design.name(index))
    return re.search(r"(\\?" + name + r"\s+\()(.*?)\);", netlist, re.S)


def reconnect(netlist, index, pin, net):
    found = block(netlist, index)
    body = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", found.group(2), count=1)
    return netlist[:found.start(2)] + body + netlist[found.end(2):]


def output_driver(number):
    span = design.top.ranges["scan_out"]
    node = design.port_nodes["scan_out"][span[0] - number]
    return design.drivers[node][0][0]


chain = chains[1]["flops"]
middle = chain[100]
faults = {
    # the scan input of one flop tied low
    "broken": reconnect(text, middle, "SI", "1'b0"),
    # one flop that captures its data in shift
    "scan_enable": reconnect(text, middle, "SE", "1'b0"),
    # one flop taken out of its chain
    "unchained": reconnect(reconnect(text, chain[101], "SI", net_of(middle, "SI")), middle, "SI", net_of(middle, "D")),
    # one flop on another clock
    "clock": reconnect(text, middle, "CLK", "ctl_enable"),
    # chains 0, 1 and 2 joined into one of 936 flops
    "long": reconnect(reconnect(reconnect(reconnect(
        text, output_driver(0), "A", "1'b0"), output_driver(1), "A", "1'b0"),
        chains[1]["flops"][0], "SI", net_of(chains[0]["flops"][-1], "QN")),
        chains[2]["flops"][0], "SI", net_of(chains[1]["flops"][-1], "QN")),
}
for name, netlist in faults.items():
    if netlist == text:
        sys.exit(f"fault {name} changed nothing")
    (work / f"{name}.v").write_text(netlist)
EOF

# Each run must fail, and for its own fault
status=0
expect() {
  local name=$1 reason=$2
  if python3 scripts/scan_shift.py --top lpm_pipe --out "$work/$name" "$work/$name.v" > "$work/$name.log" 2>&1; then
    echo "TEST FAIL: $name passed"
    status=1
  elif ! grep -q -- "$reason" "$work/$name.log"; then
    echo "TEST FAIL: $name failed without '$reason'"
    tail -3 "$work/$name.log"
    status=1
  else
    echo "$name: failed as expected: $(grep -m1 -- "$reason" "$work/$name.log")"
  fi
}
expect broken "reaches nothing"
expect scan_enable "bits wrong"
expect unchained "is on no chain"
expect clock "flops on clocks"
expect long "more than 800"

# The unchanged netlist passes, so each failure above comes from its fault.
if python3 scripts/scan_shift.py --top lpm_pipe --out "$work/original" "$netlist" > "$work/original.log" 2>&1; then
  echo "original: $(tail -1 "$work/original.log")"
else
  echo "TEST FAIL: the unchanged netlist fails"
  tail -3 "$work/original.log"
  status=1
fi

[ $status -eq 0 ] && echo "TEST PASS"
exit $status
