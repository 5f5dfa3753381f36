#!/bin/bash
# ir_sum.py must fail when the top's drop at a partition copy's straps leaves no room for the partition's own.
set -u
cd "$(dirname "$0")/../.."
work=build/checks_figures/test_ir_sum
database=build/celaeno_lpm/4_place.odb
rm -rf "$work"
mkdir -p "$work"
openroad="openroad -no_init -no_splash -exit -threads 4 -python"

# Made-up top maps on the placed top: each copy's terminal point, one spine cell
# and, in the bad maps, one more point on a copy's strap
cat > "$work/make_maps.py" <<'PY'
import os
import sys

from openroad import Design, Tech

database, work = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
supply = 0.7


def write_map(case, drops, extra=None):
    os.makedirs(f"{work}/{case}/ir", exist_ok=True)
    for net in ("VDD", "VSS"):
        open(f"{work}/{case}/ir/{net}.tcl", "w").write(f'set ::so::volts "{supply}"\n')
        with open(f"{work}/{case}/ir/{net}.voltage.csv", "w") as file:
            file.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
            rows = [(name, net, x, y, drop) for (name, rail), (x, y, drop) in drops.items() if rail == net]
            rows.append(("u_spine.far_cell", net, 172.0, 300.0, 0.020))
            if extra and extra[1] == net:
                rows.append(extra)
            for name, terminal, x, y, drop in rows:
                voltage = drop if net == "VSS" else supply - drop
                file.write(f"{name},{terminal},M1,{x:.4f},{y:.4f},{voltage:.6f}\n")


drops = {}
for index in range(4):
    inst = block.findInst(f"u_pipe{index}")
    for net in ("VDD", "VSS"):
        _, x, y = inst.findITerm(net).getAvgXY()
        drops[f"u_pipe{index}", net] = (x / dbu, y / dbu, 0.010)
write_map("top_good", drops)

bad = dict(drops)
x, y, _ = bad["u_pipe1", "VDD"]
bad["u_pipe1", "VDD"] = (x, y, 0.016)
write_map("top_bad_terminal", bad)

# Point on the lowest VSS strap of u_pipe3
inst = block.findInst("u_pipe3")
rect = min((rect for _, rect in inst.findITerm("VSS").getGeometries()), key=lambda rect: (rect.yMin(), -rect.dx()))
write_map("top_bad_strap", drops, ("u_spine.near_cell", "VSS", rect.xCenter() / dbu, rect.yCenter() / dbu, 0.016))
PY
$openroad "$work/make_maps.py" "$database" "$work" > "$work/make_maps.log" 2>&1 || { tail -5 "$work/make_maps.log"; echo "FAIL: could not make the maps"; exit 1; }

# expect STATUS CASE
expect() {
  output=$($openroad scripts/ir_sum.py "$work/$2" build/signoff/lpm_pipe "$database" 2>&1)
  status=$?
  echo "$output" | grep -E "^FAIL|failed$|budget|^cannot"
  if [ "$status" -ne "$1" ]; then
    echo "FAIL: ir_sum.py exited $status on $2, expected $1"
    exit 1
  fi
}

expect 0 top_good
expect 1 top_bad_terminal
expect 1 top_bad_strap
echo "PASS: ir_sum.py rejected a copy's terminal and a strap point over the budget"
