"""Utilization, SLVT share and macro channels of a placed or routed level.

Usage: openroad -python -exit scripts/layout_figures.py build/lpm_pipe/6_final.odb
"""
import os
import sys
from collections import Counter

from openroad import Design, Tech

UTILIZATION_PCT = 53.0
SLVT_MAX_PCT = 28.0
CHANNEL_MAX_UM = 12.0
MACROS = {
    "lpm_pipe": {"fakeram_256x64": 8},
    "celaeno_lpm": {"fakeram7_256x256": 8, "lpm_pipe": 4},
}

# Gaps that hold logic, not channels: the partition's central band between its
# two macro rows, and the top's spine between the two bank columns.
LOGIC_GAPS = {("fakeram_256x64", "north"), ("fakeram7_256x256", "east")}


def cannot_run(message):
    print(f"cannot run: {message}", flush=True)
    os._exit(2)


sys.excepthook = lambda kind, error, trace: cannot_run(f"{kind.__name__}: {error}")

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
level = block.getName()
if level not in MACROS:
    cannot_run(f"{sys.argv[1]} holds {level}")
expected = MACROS[level]
dbu = block.getDbUnitsPerMicron()
failures = 0


def fail(message):
    global failures
    failures += 1
    print(f"FAIL {message}")


def area(inst):
    return inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu / dbu


# Instances by kind
insts = [inst for inst in block.getInsts() if inst.getMaster().getType() != "CORE_SPACER"]
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]
logic = [inst for inst in cells if inst.getMaster().getType() != "CORE_WELLTAP"]
found = dict(Counter(inst.getMaster().getName() for inst in macros))
for inst in macros:
    if not inst.isPlaced():
        fail(f"{inst.getName()} is not placed")
if found != expected:
    fail(f"macros {found}, expected {expected}")

# Utilization, without fill
# The target is stated to the whole percent, so it holds while the figure rounds to it.
if level == "lpm_pipe":
    core = block.getCoreArea()
    utilization = 100.0 * sum(area(inst) for inst in insts) / (core.dx() * core.dy() / dbu / dbu)
    print(f"utilization {utilization:.2f}% (target {UTILIZATION_PCT:.0f}%), "
          f"{len(cells)} cells and taps, {len(macros)} macros")
    if abs(utilization - UTILIZATION_PCT) >= 0.5:
        fail(f"utilization {utilization:.2f}% is not {UTILIZATION_PCT:.0f}%")

# SLVT share of standard cells, taps left out
slvt = sum(inst.getMaster().getName().endswith("_SL") for inst in logic)
share = 100.0 * slvt / len(logic) if logic else 100.0
print(f"SLVT {share:.2f}% of {len(logic)} standard cells (at most {SLVT_MAX_PCT:.0f}%)")
if share > SLVT_MAX_PCT:
    fail(f"SLVT share {share:.2f}%")


# Channels
# Each macro is measured to the nearest macros that face it on the east and north.
def gap(box, other, direction):
    if direction == "east":
        overlap = min(box.yMax(), other.yMax()) - max(box.yMin(), other.yMin())
        return other.xMin() - box.xMax() if overlap > 0 and other.xMin() >= box.xMax() else None
    overlap = min(box.xMax(), other.xMax()) - max(box.xMin(), other.xMin())
    return other.yMin() - box.yMax() if overlap > 0 and other.yMin() >= box.yMax() else None


widest = 0.0
for inst in macros:
    for direction in ("east", "north"):
        facing = [(gap(inst.getBBox(), other.getBBox(), direction), other) for other in macros if other != inst]
        facing = [(width / dbu, other) for width, other in facing if width is not None]
        nearest = min((width for width, _ in facing), default=0)
        for width, other in facing:
            kind = other.getMaster().getName()
            if width != nearest or width == 0 or (kind == inst.getMaster().getName() and (kind, direction) in LOGIC_GAPS):
                continue
            widest = max(widest, width)
            print(f"channel {width:.3f} um {direction} of {inst.getName()} to {other.getName()}")
            if width > CHANNEL_MAX_UM:
                fail(f"channel of {width:.3f} um between {inst.getName()} and {other.getName()}")
print(f"widest channel {widest:.3f} um (at most {CHANNEL_MAX_UM:.0f} um)")

print(f"{failures} failed" if failures else f"{level}: layout figures met")
sys.exit(1 if failures else 0)
