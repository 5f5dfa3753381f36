"""Static IR drop of both levels added at each partition copy, per rail.

Usage: openroad -python -exit scripts/ir_sum.py build/signoff/celaeno_lpm build/signoff/lpm_pipe build/celaeno_lpm/6_final.odb
"""
import csv
import glob
import os
import re
import sys

from openroad import Design, Tech

LIMIT_PCT = 3.0
SCALE = 1.25
SUM_MAX_PCT = LIMIT_PCT / SCALE
COPIES = 4


def cannot_run(message):
    print(f"cannot run: {message}", flush=True)
    os._exit(2)


sys.excepthook = lambda kind, error, trace: cannot_run(f"{kind.__name__}: {error}")


def supply(run, net):
    path = os.path.join(run, "ir", f"{net}.tcl")
    if not os.path.isfile(path):
        cannot_run(f"{path} is missing")
    found = re.search(r'^set ::so::volts "([\d.]+)"$', open(path).read(), re.M)
    if not found:
        cannot_run(f"{path} gives no supply voltage")
    return float(found.group(1))


def voltages(run, net):
    path = os.path.join(run, "ir", f"{net}.voltage.csv")
    if not os.path.isfile(path):
        cannot_run(f"{path} is missing")
    rows = list(csv.DictReader(open(path)))
    if not rows:
        cannot_run(f"{path} is empty")
    return rows


if len(sys.argv) != 4:
    cannot_run("give the top's run, the partition's run and the top's database")
top_run, partition_run, database = sys.argv[1:]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Partition copies and supply nets
copies = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "lpm_pipe"),
                key=lambda inst: inst.getName())
nets = sorted(os.path.basename(path).split(".")[0]
              for path in glob.glob(os.path.join(partition_run, "ir", "*.voltage.csv")))
if len(copies) != COPIES or not nets:
    cannot_run(f"{len(copies)} partition copies in {database}, supply nets {nets} in {partition_run}")

failures = 0
for net in nets:
    volts = supply(partition_run, net)
    if supply(top_run, net) != volts:
        cannot_run(f"the runs have different supplies on {net}")
    if block.findNet(net) is None:
        cannot_run(f"{database} has no net {net}")
    ground = block.findNet(net).getSigType() == "GROUND"

    def drop(row):
        return float(row["Voltage"]) if ground else volts - float(row["Voltage"])

    own = max(drop(row) for row in voltages(partition_run, net))
    points = [(row["Instance"], row["Terminal"], float(row["X location"]), float(row["Y location"]), drop(row))
              for row in voltages(top_run, net)]

    # The grid analysis lumps a copy's current at one terminal point, tied to every
    # strap of the copy. That point is the lowest of the straps (highest on a
    # ground), so it is counted with any other point that lies on a strap.
    for inst in copies:
        name = inst.getName()
        outline = inst.getBBox()
        straps = [[value / dbu for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())]
                  for _, rect in inst.findITerm(net).getGeometries()]
        inside = [point for point in points if outline.xMin() <= point[2] * dbu <= outline.xMax()
                  and outline.yMin() <= point[3] * dbu <= outline.yMax()]
        on_pins = [point for point in points if point[:2] == (name, net)]
        on_pins += [point for point in inside if point[0] != name
                    and any(x0 <= point[2] <= x1 and y0 <= point[3] <= y1 for x0, y0, x1, y1 in straps)]
        if not on_pins or on_pins[0][0] != name:
            cannot_run(f"the top's {net} map has no terminal point of {name}")

        # Sum of the levels
        at_pins = max(point[4] for point in on_pins)
        total = 100.0 * (at_pins + own) / volts
        held = total <= SUM_MAX_PCT
        failures += not held
        print(f"{'' if held else 'FAIL '}{name} {net}: top {1e3 * at_pins:.3f} mV + partition {1e3 * own:.3f} mV "
              f"= {total:.3f}% of {volts} V (at most {SUM_MAX_PCT:.1f}%), {SCALE * total:.3f}% at {SCALE}x "
              f"virus power (at most {LIMIT_PCT:.0f}%), {len(on_pins)} of the map's points on its pins")

print(f"{failures} failed" if failures else "IR drop of both levels within the budget at every copy")
sys.exit(1 if failures else 0)
