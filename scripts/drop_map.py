"""Static IR drop at every instance of the flat design, both levels added.

Usage: openroad -python -exit scripts/drop_map.py TOP_RUN PARTITION_RUN TOP_ODB PARTITION_ODB OUT_CSV
"""
import os
import sys

import odb
from openroad import Design, Tech

from ir_maps import cannot_run, copy_pin_drops, drop_of, stop_on_error, supply, supply_nets, voltages

stop_on_error()
if len(sys.argv) != 6:
    cannot_run("give the top's run, the partition's run, both databases and the output file")
top_run, partition_run, top_database, partition_database, out_path = sys.argv[1:]
if os.path.exists(out_path):
    os.remove(out_path)
tech = Tech()
design = Design(tech)
design.readDb(top_database)
top = design.getBlock()
partition_tech = Tech()
partition_design = Design(partition_tech)
partition_design.readDb(partition_database)
partition = partition_design.getBlock()
partition_name = partition.getName()


def timed(inst):
    """Instances with signal pins; taps, fill and decap have none and need no drop."""
    return any(term.getSigType() not in ("POWER", "GROUND") for term in inst.getMaster().getMTerms())


def clean(name):
    return name.replace("\\", "")


# Worst point of each instance on each net
copies = sorted((inst for inst in top.getInsts() if inst.getMaster().getName() == partition_name),
                key=lambda inst: inst.getName())
if not copies:
    cannot_run(f"{top_database} holds no {partition_name}")
nets = supply_nets(partition_run)
if supply_nets(top_run) != nets:
    cannot_run(f"the runs map different nets: {supply_nets(top_run)} and {nets}")

drops = {}
copy_drops = {}
sources = []
for net in nets:
    volts = supply(partition_run, net)
    if supply(top_run, net) != volts:
        cannot_run(f"the runs have different supplies on {net}")
    if top.findNet(net) is None or partition.findNet(net) is None:
        cannot_run(f"a database has no net {net}")
    ground = top.findNet(net).getSigType() == "GROUND"
    for level, run in (("top", top_run), ("partition", partition_run)):
        rows = voltages(run, net)
        sources.append(f"{os.path.join(run, 'ir', net + '.voltage.csv')} ({len(rows)} points)")
        for row in rows:
            if not row["Instance"]:
                continue
            key = (level, clean(row["Instance"]), net)
            drop = drop_of(row, volts, ground)
            if drop > drops.get(key, (-1.0,))[0]:
                drops[key] = (drop, float(row["X location"]), float(row["Y location"]))
        if level == "top":
            points = [(row["Instance"], row["Terminal"], float(row["X location"]), float(row["Y location"]),
                       drop_of(row, volts, ground)) for row in rows]
            for name, (at_pins, _) in copy_pin_drops(top, copies, net, points).items():
                copy_drops[name, net] = at_pins

# Flat rows
# A cell inside a partition copy takes the top's worst drop at that copy's pins on top of its own.
dbu = top.getDbUnitsPerMicron()
table = []
missing = []
for level, block in (("top", top), ("partition", partition)):
    for inst in block.getInsts():
        if inst.getMaster().getName() == partition_name or not timed(inst):
            continue
        name = clean(inst.getName())
        own = {net: drops.get((level, name, net)) for net in nets}
        absent = [net for net, value in own.items() if value is None]
        if absent:
            missing.append(f"{level} {name} on {' and '.join(absent)}")
            continue
        if level == "top":
            x, y = own[nets[0]][1:]
            table.append((name, inst.getMaster().getName(), "top", x, y, {net: own[net][0] for net in nets}))
            continue
        box = inst.getBBox()
        for copy in copies:
            point = odb.Point(int((box.xMin() + box.xMax()) / 2), int((box.yMin() + box.yMax()) / 2))
            copy.getTransform().apply(point)
            table.append((f"{copy.getName()}/{name}", inst.getMaster().getName(), copy.getName(),
                          point.getX() / dbu, point.getY() / dbu,
                          {net: own[net][0] + copy_drops[copy.getName(), net] for net in nets}))
if missing:
    cannot_run(f"{len(missing)} instances have no point in the maps, first {missing[0]}")

# Output
volts = supply(top_run, nets[0])
with open(out_path, "w") as file:
    file.write(f"# Written by scripts/drop_map.py from {', '.join(sources)}, at virus power, {volts} V\n")
    file.write("instance,master,level,x_um,y_um," + ",".join(f"{net}_mv" for net in nets) + ",drop_pct\n")
    for name, master, level, x, y, values in table:
        total = 100.0 * sum(values.values()) / volts
        file.write(f"{name},{master},{level},{x:.3f},{y:.3f},"
                   + ",".join(f"{1e3 * values[net]:.4f}" for net in nets) + f",{total:.5f}\n")

# Summary
by_level = {}
for name, master, level, x, y, values in table:
    total = 100.0 * sum(values.values()) / volts
    count, worst, worst_name = by_level.get(level, (0, -1.0, ""))
    by_level[level] = (count + 1, max(worst, total), worst_name if worst >= total else name)
for level, (count, worst, worst_name) in sorted(by_level.items()):
    print(f"{level}: {count} instances, worst {worst:.3f}% ({worst_name})")
print(f"{len(table)} instances written to {out_path}")
