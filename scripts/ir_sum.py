"""Static IR drop of both levels added at each partition copy, per rail.

Usage: openroad -python -exit scripts/ir_sum.py build/signoff/celaeno_lpm build/signoff/lpm_pipe build/celaeno_lpm/6_final.odb
"""
import os
import sys

from openroad import Design, Tech

from ir_maps import cannot_run, copy_pin_drops, drop_of, stop_on_error, supply, supply_nets, voltages

LIMIT_PCT = 3.0
SCALE = 1.25
SUM_MAX_PCT = LIMIT_PCT / SCALE
COPIES = 4

stop_on_error()
if len(sys.argv) != 4:
    cannot_run("give the top's run, the partition's run and the top's database")
top_run, partition_run, database = sys.argv[1:]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()

# Partition copies and supply nets
copies = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "lpm_pipe"),
                key=lambda inst: inst.getName())
nets = supply_nets(partition_run)
if len(copies) != COPIES:
    cannot_run(f"{len(copies)} partition copies in {database}")

failures = 0
for net in nets:
    volts = supply(partition_run, net)
    if supply(top_run, net) != volts:
        cannot_run(f"the runs have different supplies on {net}")
    if block.findNet(net) is None:
        cannot_run(f"{database} has no net {net}")
    ground = block.findNet(net).getSigType() == "GROUND"
    own = max(drop_of(row, volts, ground) for row in voltages(partition_run, net))
    points = [(row["Instance"], row["Terminal"], float(row["X location"]), float(row["Y location"]),
               drop_of(row, volts, ground)) for row in voltages(top_run, net)]

    # Sum of the levels
    for name, (at_pins, count) in copy_pin_drops(block, copies, net, points).items():
        total = 100.0 * (at_pins + own) / volts
        held = total <= SUM_MAX_PCT
        failures += not held
        print(f"{'' if held else 'FAIL '}{name} {net}: top {1e3 * at_pins:.3f} mV + partition {1e3 * own:.3f} mV "
              f"= {total:.3f}% of {volts} V (at most {SUM_MAX_PCT:.1f}%), {SCALE * total:.3f}% at {SCALE}x "
              f"virus power (at most {LIMIT_PCT:.0f}%), {count} of the map's points on its pins")

print(f"{failures} failed" if failures else "IR drop of both levels within the budget at every copy")
sys.exit(1 if failures else 0)
