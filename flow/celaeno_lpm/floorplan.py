# Top floorplan on OpenDB: partitions, bank columns, core rows and pins
import os
import re
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def tcl(command):
    design.evalTclString(command)


# Partitions and banks by query
pipes = {}
banks = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master == "lpm_pipe":
        pipes[int(re.fullmatch(r"u_pipe(\d)", inst.getName()).group(1))] = inst
    elif master == "fakeram7_256x256":
        banks[int(re.search(r"g_bank\\?\[(\d)", inst.getName()).group(1))] = inst
if sorted(pipes) != [0, 1, 2, 3] or sorted(banks) != list(range(8)):
    sys.exit(f"expected u_pipe0 to u_pipe3 and eight banks, found {sorted(pipes)} and {sorted(banks)}")

pipe_width = pipes[0].getMaster().getWidth() / dbu
pipe_height = pipes[0].getMaster().getHeight() / dbu
bank_width = banks[0].getMaster().getWidth() / dbu
bank_height = banks[0].getMaster().getHeight() / dbu
strip = float(os.environ["TOP_STRIP_UM"])
channel = float(os.environ["TOP_CHANNEL_UM"])
bank_gap = float(os.environ["TOP_BANK_GAP_UM"])

# Die
# The taller of the bank stack with its gaps and the two partitions with their channel,
# the north strip and two rows of core margin give the side of the square die, rounded up
# to whole rows. The spine takes the width that is left between the bank columns.
row_height = 0.27
margin = 2 * row_height
if abs(bank_gap / row_height - round(bank_gap / row_height)) > 1e-6:
    sys.exit(f"a bank gap of {bank_gap} um is not a whole number of rows")
stack = max(4 * bank_height + 3 * bank_gap, 2 * pipe_height + channel)
side = round(-(-(strip + stack + margin) // row_height) * row_height, 3)
die = block.getDieArea()
if abs(die.dx() / dbu - side) > 0.001 or abs(die.dy() / dbu - side) > 0.001:
    sys.exit(f"the die is {die.dx() / dbu} x {die.dy() / dbu} um, and these partitions need {side} um square")
spine = side - 2 * (strip + pipe_width + channel + bank_width)
if spine < 40.0:
    sys.exit(f"a spine of {spine:.2f} um leaves too little room at the bank pins")
print(f"die {side} um square, spine {spine:.2f} um, partitions {pipe_width} x {pipe_height} um")

# Core rows stop two rows short of the die edge, so that the edge rails keep their vias.
tcl(f"initialize_floorplan -die_area {{0 0 {side} {side}}} "
    f"-core_area {{{margin} {margin} {side - margin:.3f} {side - margin:.3f}}} -site {os.environ['PLACE_SITE']}")
tcl(f"source {os.environ['MAKE_TRACKS']}")

# Partitions
top = side - strip
north_y = top - pipe_height
south_y = north_y - channel - pipe_height
west_x = strip
east_x = side - strip - pipe_width
corners = {0: (west_x, north_y, "R0"), 1: (west_x, south_y, "R0"), 2: (east_x, north_y, "MY"), 3: (east_x, south_y, "MY")}
for number, (x, y, orient) in corners.items():
    tcl(f"place_macro -macro_name {pipes[number].getName()} -location {{{x:.3f} {y:.3f}}} -orientation {orient}")

# Bank columns
# Banks 0, 2, 4 and 6 stand in the west column and 1, 3, 5 and 7 in the east, from north
# to south. The macro's pins are on its west edge, so the west column is mirrored. The
# lowest pin (rd_out[0]) lies 48 nm above the bottom edge, within M4 spacing of a bank
# that abuts from below, so stacked banks stand a gap of whole rows apart. No cell is
# placed in a gap, since its pins would face the banks' obstructions on M1 to M4.
west_column = west_x + pipe_width + channel
east_column = east_x - channel - bank_width
for number, inst in banks.items():
    x, orient = (west_column, "MY") if number % 2 == 0 else (east_column, "R0")
    y = top - (number // 2 + 1) * bank_height - (number // 2) * bank_gap
    tcl(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient}")

for inst in [*pipes.values(), *banks.values()]:
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"{inst.getName()} {inst.getOrient()} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})")

for upper in range(6):
    lower = upper + 2
    above, below = banks[upper].getBBox(), banks[lower].getBBox()
    odb.dbBlockage_create(block, above.xMin(), below.yMax(), above.xMax(), above.yMin())

# Corners south of the partitions
# The placer spread the south banks' capture flops over these corners, up to 80 um from
# the bank pins, and their clock gates then lagged the tree by up to 100 ps. Cells are kept
# out from under the partitions' width by soft blockages, which bind global placement
# only, so the spine holds the bank logic. The channels' width stays open for the buffers
# of the scan ports below the bank columns.
core_box = block.getCoreArea()
south_top = int(round(south_y * dbu))
west_edge = int(round((west_x + pipe_width) * dbu))
east_edge = int(round(east_x * dbu))
for x_min, x_max in ((core_box.xMin(), west_edge), (east_edge, core_box.xMax())):
    odb.dbBlockage_create(block, x_min, core_box.yMin(), x_max, south_top).setSoft()

# Pipe ports
# Each pK_ port lies on the die edge level with the partition pin that it feeds, so its
# wire crosses only the strip and the port buffer there.
def place_pin(name, layer, x, y):
    size = "0.240 0.024" if layer == "M4" else "0.024 0.240"
    tcl(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
        f"-pin_size {{{size}}} -force_to_die_boundary")


for bterm in block.getBTerms():
    found = re.match(r"p(\d)_", bterm.getName())
    if not found:
        continue
    pipe = pipes[int(found.group(1))]
    iterms = [iterm for iterm in bterm.getNet().getITerms() if iterm.getInst() == pipe]
    if not iterms:
        sys.exit(f"{bterm.getName()} does not reach {pipe.getName()}")
    box = iterms[0].getBBox()
    place_pin(bterm.getName(), "M4", 0.0 if pipe.getOrient() == "R0" else side, (box.yMin() + box.yMax()) / 2 / dbu)

# Clock and core reset
# core_clk enters at the northeast corner, over the corner of the strips, and the core
# reset beside it.
place_pin("core_clk", "M5", side - strip / 2, side)
place_pin("core_rst_n", "M5", side - strip / 2 - 2.0, side)

# South edge
# From west to east: the west partitions' chains, the ring input, the ring clock and
# reset, the ring output, the top's own chains and the east partitions' chains, spread
# over the span between the bank columns' outer edges.
def chains(numbers):
    return [name for n in numbers for name in (f"scan_in[{n}]", f"scan_out[{n}]")]


ring = (["ring_in_valid"] + [f"ring_in_data[{n}]" for n in range(16)] + ["ring_clk", "ring_rst_n", "ring_out_valid"]
        + [f"ring_out_data[{n}]" for n in range(16)])
south = chains(range(8)) + ring + ["scan_en"] + chains(range(16, 27)) + chains(range(8, 16))
span_west = west_column
span_east = east_column + bank_width
pitch = (span_east - span_west) / len(south)
for number, name in enumerate(south):
    place_pin(name, "M5", span_west + (number + 0.5) * pitch, 0.0)

unplaced = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
if unplaced:
    sys.exit(f"ports without a pin: {' '.join(unplaced)}")
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            for pipe in pipes.values():
                area = pipe.getBBox()
                if box.xMin() < area.xMax() and area.xMin() < box.xMax() and box.yMin() < area.yMax() and area.yMin() < box.yMax():
                    sys.exit(f"{bterm.getName()} lies over {pipe.getName()}")

# Macro legality
core = block.getCoreArea()
boxes = []
for inst in [*pipes.values(), *banks.values()]:
    box = inst.getBBox()
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        sys.exit(f"{inst.getName()} lies outside the core")
    for other in boxes:
        if box.xMin() < other.xMax() and other.xMin() < box.xMax() and box.yMin() < other.yMax() and other.yMin() < box.yMax():
            sys.exit(f"{inst.getName()} overlaps another macro")
    boxes.append(box)

# Channels
gaps = {
    "u_pipe0 to u_pipe1": pipes[0].getBBox().yMin() - pipes[1].getBBox().yMax(),
    "u_pipe2 to u_pipe3": pipes[2].getBBox().yMin() - pipes[3].getBBox().yMax(),
    "west partitions to banks": banks[0].getBBox().xMin() - pipes[0].getBBox().xMax(),
    "banks to east partitions": pipes[2].getBBox().xMin() - banks[1].getBBox().xMax(),
}
for upper in range(6):
    gaps[f"bank {upper} to bank {upper + 2}"] = banks[upper].getBBox().yMin() - banks[upper + 2].getBBox().yMax()
for name, gap in gaps.items():
    if gap / dbu > 12.0:
        sys.exit(f"the channel from {name} is {gap / dbu:.3f} um wide")
    # place_macro puts the pins on the M4 tracks, which moves a bank by up to 48 nm.
    if name.startswith("bank") and gap / dbu < bank_gap - 0.048:
        sys.exit(f"the gap from {name} is {gap / dbu:.3f} um, under {bank_gap} um")

design.writeDb(target)
