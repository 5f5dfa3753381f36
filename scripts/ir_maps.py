"""Readers of sign-off's static IR maps, for ir_sum.py and drop_map.py."""
import csv
import glob
import os
import re
import sys


def cannot_run(message):
    print(f"cannot run: {message}", flush=True)
    os._exit(2)


def stop_on_error():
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
    columns = {"Instance", "Terminal", "X location", "Y location", "Voltage"}
    if not columns <= set(rows[0]):
        cannot_run(f"{path} lacks the columns {sorted(columns - set(rows[0]))}")
    return rows


def supply_nets(run):
    nets = sorted(os.path.basename(path).split(".")[0] for path in glob.glob(os.path.join(run, "ir", "*.voltage.csv")))
    if not nets:
        cannot_run(f"no voltage maps in {run}/ir")
    return nets


def drop_of(row, volts, ground):
    """Drop below the supply on a power net, rise above zero on a ground net, in volts."""
    return float(row["Voltage"]) if ground else volts - float(row["Voltage"])


def copy_pin_drops(block, copies, net, points):
    """Worst drop of the top's map at each partition copy's pins on one net.

    points are (instance, terminal, x, y, drop) of the top's map. The grid analysis lumps
    a copy's current at one terminal point, tied to every strap of the copy. That point is
    the lowest of the straps (highest on a ground), so it is counted with any other point
    that lies on a strap.
    """
    dbu = block.getDbUnitsPerMicron()
    result = {}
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
        result[name] = (max(point[4] for point in on_pins), len(on_pins))
    return result
