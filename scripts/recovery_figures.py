"""Area, Vt mix, hold buffers by origin, power and sign-off slack of each level of one or more builds.

Usage: openroad -no_init -no_splash -exit -python scripts/recovery_figures.py OUT BUILD [BUILD ...]
A BUILD may be given as NAME=PATH. OUT.csv and OUT.json are written.
"""
import csv
import json
import os
import re
import sys
from collections import Counter, defaultdict

import odb

LEVELS = ("celaeno_lpm", "lpm_pipe")
STAGES = ("4_place", "5_cts", "6_1_global", "6_2_route", "6_3_eco", "6_final")
FLAVOURS = (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"))
POWER = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
         "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw")
SIGNED_CORNERS = (("func", "SS"), ("func", "FF"))
MODES = ("func", "shift", "bist")
CORNERS = ("SS", "TT", "FF")

# Cell roles by instance name, first match wins
# The resizer names its cells by the repair that made them (hold, wire, rebuffer, ...),
# the flow names its own, and synthesis leaves no buffers.
ROLES = (
    ("hold", "hold buffers (resizer)", r"hold\d+"),
    ("eco_hold", "hold buffers (ECO by name)", r"eco_hold_\d+(_\d+)?"),
    ("clock", "clock tree cells", r"clkbuf_.*|clkload\d+|clkbranch_.*"),
    ("scan", "scan feeds and test-enable buffers", r"scanfeed_.*|scan_en_buffer\d+_\d+|.*_se_buffer"),
    ("port", "port buffers", r"(input|output)\d+"),
    ("eco_slew", "slew buffers (ECO by name)", r"eco_slew_\d+"),
    ("repeater", "repeaters and setup buffers", r"(place|wire|rebuffer|load_slew|split|max_cap|max_length|clone)\d+"
                                                r"|.*_buffer\d+_\d+"),
)
HOLD_ROLES = ("hold", "eco_hold")

# Lines of the final stage's log that name each swap of 6_4_hold_swaps.txt
SWAP_KINDS = (
    ("hold", "hold swaps", "FLW-0041", "hold swap"),
    ("branch", "clock branch trims", "FLW-0118", "branch trim"),
    ("clock", "leaf clock buffer swaps", "FLW-0106", "clock swap"),
    ("slew", "slew swaps", "FLW-0054", "slew swap"),
)


def cannot_run(message):
    print(f"cannot run: {message}", flush=True)
    os._exit(2)


sys.excepthook = lambda kind, error, trace: cannot_run(f"{kind.__name__}: {error}")


def needed(path):
    if not os.path.isfile(path):
        cannot_run(f"{path} is missing")
    return path


def plain(name):
    return name.replace("\\", "")


def role_of(name):
    for role, _, pattern in ROLES:
        if re.fullmatch(pattern, name):
            return role
    return None


def is_buffer(master_name):
    return master_name.startswith(("BUF", "HB"))


def flavour_of(master_name):
    found = re.search(r"_ASAP7_75t_(L|R|SL)$", master_name)
    if not found:
        cannot_run(f"standard cell {master_name} has no Vt suffix")
    return found.group(1)


def read_block(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, needed(path)) is None or db.getChip() is None:
        cannot_run(f"{path} holds no design")
    return db, db.getChip().getBlock()


# Sign-off report
def signoff_figures(build, level):
    path = needed(os.path.join(build, "signoff", level, "report.json"))
    report = json.load(open(path))
    figures = report.get("figures")
    if not isinstance(figures, dict) or report.get("name") != level:
        cannot_run(f"{path} is not a sign-off report of {level}")
    wanted = ("placed_cells", "cell_area_um2") + POWER
    for mode, corner in SIGNED_CORNERS:
        wanted += (f"setup_slack_{mode}_{corner}_ns", f"hold_slack_{mode}_{corner}_ns")
    for key in wanted:
        if not isinstance(figures.get(key), (int, float)):
            cannot_run(f"{path} gives no figure {key}")
    slacks = {}
    for key, value in figures.items():
        found = re.fullmatch(r"(setup|hold)_slack_([a-z]+)_([A-Z]+)_ns", key)
        if found:
            if not isinstance(value, (int, float)):
                cannot_run(f"{path}: {key} is {value!r}")
            slacks[found.groups()] = value
    return report["verdict"], figures, slacks


# Hold buffer counts in the stage logs
# The resizer's closing line can count far fewer buffers than the stage's database gains
# (release 1.1: 27 against 4043 in the top's 6_3_eco, 207 against 599 in the partition's
# 5_cts), so the logs are only shown beside the databases, which give the figures.
def logged_hold_buffers(build, level):
    logs = os.path.join(build, level, "logs")
    per_log = {"5_cts": "5_cts.log", "6_1_global": "6_route.log", "6_3_eco": "6_3_eco.log"}
    counts = {}
    for stage, name in per_log.items():
        text = open(needed(os.path.join(logs, name))).read()
        resizer = [int(value) for value in re.findall(r"RSZ-0032\] Inserted (\d+) hold buffers", text)]
        by_name = [int(value) for value in re.findall(r"FLW-0035\] (\d+) ECO hold buffers inserted by name", text)]
        if not resizer and "RSZ-0033] No hold violations found" not in text:
            cannot_run(f"{logs}/{name} holds no verdict of a hold repair")
        counts[stage] = (sum(resizer), sum(by_name))
    return counts


# Final stage's swaps
def final_swaps(build, level):
    log_path = needed(os.path.join(build, level, "logs", "6_final.log"))
    text = open(log_path).read()
    applied = re.findall(r"FLW-0044\] (\d+) hold swaps applied", text)
    path = os.path.join(build, level, "6_4_hold_swaps.txt")
    if not applied:
        if os.path.exists(path):
            cannot_run(f"{path} exists, but {log_path} applies no swaps")
        return None
    swaps = []
    for number, line in enumerate(open(needed(path)).read().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            cannot_run(f"{path}:{number} does not read 'cell old new': {line}")
        swaps.append(tuple(fields))
    if len(swaps) != int(applied[-1]):
        cannot_run(f"{path} lists {len(swaps)} swaps, {log_path} applied {applied[-1]}")
    logged = Counter()
    for kind, _, tag, words in SWAP_KINDS:
        for name, old, new in re.findall(rf"{tag}\] {words} (\S+) (\S+) -> (\S+?):", text):
            logged[(plain(name), old, new, kind)] += 1
    kinds = []
    for name, old, new in swaps:
        matches = [kind for kind, _, _, _ in SWAP_KINDS if logged[(plain(name), old, new, kind)] > 0]
        if not matches:
            cannot_run(f"swap {name} {old} -> {new} of {path} has no line in {log_path}")
        logged[(plain(name), old, new, matches[0])] -= 1
        kinds.append(matches[0])
    return list(zip(swaps, kinds))


# What a hold buffer delays: scan data only, functional logic only, or both
def buffer_loads(inst, seen):
    terminals = []
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        net = iterm.getNet()
        terminals += [("port", bterm.getName()) for bterm in net.getBTerms()]
        for load in net.getITerms():
            if not load.isInputSignal():
                continue
            cell = load.getInst()
            if is_buffer(cell.getMaster().getName()) and cell.getName() not in seen:
                seen.add(cell.getName())
                terminals += buffer_loads(cell, seen)
            else:
                terminals.append((cell.getMaster().getName(), load.getMTerm().getName()))
    return terminals


def is_scan_terminal(terminal):
    master, pin = terminal
    if master == "port":
        return re.fullmatch(r"scan_out\[\d+\]", pin) is not None
    return pin == "SI" or (master == "lpm_pipe" and re.fullmatch(r"scan_in\[\d+\]", pin) is not None)


def level_figures(build, level):
    verdict, signoff, slacks = signoff_figures(build, level)
    logged = logged_hold_buffers(build, level)
    swaps = final_swaps(build, level)
    rows = []

    def row(group, figure, unit, value):
        rows.append((group, figure, unit, value))

    # Stage databases, oldest first
    first_stage = {}
    removed = Counter()
    masters = {}
    previous = {}
    for stage in STAGES:
        db, block = read_block(os.path.join(build, level, f"{stage}.odb"))
        if block.getName() != level:
            cannot_run(f"{build}/{level}/{stage}.odb holds {block.getName()}")
        current = {plain(inst.getName()): inst.getMaster().getName() for inst in block.getInsts()
                   if inst.getMaster().getType() == "CORE"}
        for name in current:
            first_stage.setdefault(name, stage)
        for name, master in previous.items():
            if name not in current and (is_buffer(master) or role_of(name) == "clock"):
                removed[(role_of(name) or "other", first_stage[name])] += 1
        masters[stage] = current
        previous = current
        if stage != "6_final":
            odb.dbDatabase.destroy(db)

    # Placed standard cells: CORE masters. Taps (CORE_WELLTAP), fill (CORE_SPACER) and
    # macros or partitions (BLOCK) are left out, as sign-off leaves them out.
    dbu = block.getDbUnitsPerMicron()
    kinds = defaultdict(lambda: [0, 0.0])
    cells = []
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        kind = master.getType()
        kinds[kind][0] += 1
        kinds[kind][1] += area
        if kind == "CORE":
            cells.append((inst, plain(inst.getName()), master.getName(), area))
            unplaced += not inst.isPlaced()
    if unplaced:
        cannot_run(f"{unplaced} standard cells of {build}/{level}/6_final.odb are not placed")
    count, cell_area = len(cells), sum(cell[3] for cell in cells)
    row("cells", "placed standard cells", "cells", count)
    row("cells", "placed standard cells in sign-off", "cells", signoff["placed_cells"])
    row("cells", "cell area", "um2", round(cell_area, 3))
    row("cells", "cell area in sign-off", "um2", round(signoff["cell_area_um2"], 3))
    for kind, label in (("CORE_WELLTAP", "taps left out"), ("CORE_SPACER", "fill left out"),
                        ("BLOCK", "macros and partitions left out")):
        row("cells", label, "cells", kinds[kind][0])
        row("cells", f"{label}, area", "um2", round(kinds[kind][1], 3))
    others = sorted(set(kinds) - {"CORE", "CORE_WELLTAP", "CORE_SPACER", "BLOCK"})
    if others:
        cannot_run(f"{build}/{level}/6_final.odb holds masters of type {', '.join(others)}")
    mismatches = []
    if count != signoff["placed_cells"]:
        mismatches.append(f"{level}: {count} placed standard cells, sign-off {signoff['placed_cells']}")
    if abs(cell_area - signoff["cell_area_um2"]) > 0.001:
        mismatches.append(f"{level}: cell area {cell_area:.3f} um2, sign-off {signoff['cell_area_um2']:.3f}")

    # Vt mix
    flavours = defaultdict(lambda: [0, 0.0])
    for _, _, master, area in cells:
        flavours[flavour_of(master)][0] += 1
        flavours[flavour_of(master)][1] += area
    for suffix, label in FLAVOURS:
        cells_of, area_of = flavours[suffix]
        row("vt", f"{label} (_{suffix}) cells", "cells", cells_of)
        row("vt", f"{label} (_{suffix}) share of cells", "%", round(100.0 * cells_of / count, 2))
        row("vt", f"{label} (_{suffix}) area", "um2", round(area_of, 3))
        row("vt", f"{label} (_{suffix}) share of area", "%", round(100.0 * area_of / cell_area, 2))

    # Buffers and delay cells by role and first stage, as the final database holds them
    # A cell counts when its final master is a buffer or delay cell, or when its name
    # marks it as a clock tree cell (the tree's dummy loads are inverters).
    origin = defaultdict(lambda: [0, 0.0])
    unnamed = []
    hold_cells = []
    for inst, name, master, area in cells:
        role = role_of(name)
        if not is_buffer(master) and role != "clock":
            continue
        if role is None:
            unnamed.append(name)
            role = "other"
        origin[(role, first_stage[name])][0] += 1
        origin[(role, first_stage[name])][1] += area
        if role in HOLD_ROLES:
            hold_cells.append(inst)
    labels = {role: label for role, label, _ in ROLES}
    labels["other"] = "other buffers, by no naming rule"
    for role in [role for role, _, _ in ROLES] + ["other"]:
        total = [0, 0.0]
        for stage in STAGES:
            number, area = origin[(role, stage)]
            total[0] += number
            total[1] += area
            if number:
                row("buffers", f"{labels[role]}, first in {stage}", "cells", number)
        row("buffers", f"{labels[role]}, all", "cells", total[0])
        row("buffers", f"{labels[role]}, all, area", "um2", round(total[1], 3))
    hold_count = sum(origin[(role, stage)][0] for role in HOLD_ROLES for stage in STAGES)
    hold_area = sum(origin[(role, stage)][1] for role in HOLD_ROLES for stage in STAGES)
    row("buffers", "hold buffers, share of placed cells", "%", round(100.0 * hold_count / count, 2))
    row("buffers", "hold buffers, share of cell area", "%", round(100.0 * hold_area / cell_area, 2))
    for (role, stage), number in sorted(removed.items(), key=lambda item: STAGES.index(item[0][1])):
        row("buffers", f"{labels[role]}, first in {stage}, gone by 6_final", "cells", number)

    # Hold buffers by the pins at the end of their buffer chains
    loads = Counter()
    for inst in hold_cells:
        terminals = buffer_loads(inst, {inst.getName()})
        if not terminals:
            cannot_run(f"hold buffer {inst.getName()} of {level} drives nothing")
        scan = sum(is_scan_terminal(terminal) for terminal in terminals)
        loads["scan" if scan == len(terminals) else "functional" if scan == 0 else "both"] += 1
    row("buffers", "hold buffers delaying scan data only", "cells", loads["scan"])
    row("buffers", "hold buffers delaying functional pins only", "cells", loads["functional"])
    row("buffers", "hold buffers delaying both", "cells", loads["both"])

    # Resizer's own counts, beside the databases'
    for stage, (resizer, by_name) in logged.items():
        row("buffers", f"hold buffers that {stage} adds to its database", "cells",
            origin[("hold", stage)][0] + removed[("hold", stage)])
        row("buffers", f"hold buffers that the {stage} log reports", "cells", resizer)
        if by_name or origin[("eco_hold", stage)][0]:
            row("buffers", f"ECO hold buffers that the {stage} log reports", "cells", by_name)

    # Master changes after the ECO: the final stage's swaps
    changed = {name for name, master in masters["6_final"].items() if masters["6_3_eco"].get(name) != master}
    if swaps is None:
        if changed:
            cannot_run(f"{len(changed)} cells of {level} change master in the final stage, which lists no swaps")
        row("swaps", "final stage swaps", "swaps", "none made")
    else:
        listed = {plain(name) for (name, _, _), _ in swaps}
        if changed - listed:
            cannot_run(f"{len(changed - listed)} cells of {level} change master in the final stage without a "
                       f"swap, first {sorted(changed - listed)[0]}")
        for kind, label, _, _ in SWAP_KINDS:
            row("swaps", label, "swaps", sum(found == kind for _, found in swaps))
        on_hold = [(name, old) for (name, old, _), kind in swaps if kind == "hold"]
        row("swaps", "hold swaps on registers", "swaps", sum(old.startswith(("DFF", "SDF")) for _, old in on_hold))
        row("swaps", "hold swaps on buffers", "swaps", sum(is_buffer(old) for _, old in on_hold))
        row("swaps", "hold swaps on other cells", "swaps",
            sum(not is_buffer(old) and not old.startswith(("DFF", "SDF")) for _, old in on_hold))
        row("swaps", "cells with a new master", "cells", len(changed))
    odb.dbDatabase.destroy(db)

    # Power of the virus run, from sign-off
    for key in POWER:
        row("power", key.replace("_mw", "").replace("_", " "), "mW", round(signoff[key], 4))

    # Worst slack, from sign-off
    row("timing", "sign-off verdict", "", verdict)

    def order(item):
        side, mode, corner = item[0]
        return (MODES.index(mode) if mode in MODES else len(MODES), mode,
                CORNERS.index(corner) if corner in CORNERS else len(CORNERS), corner, side != "setup")

    for (side, mode, corner), value in sorted(slacks.items(), key=order):
        row("timing", f"{side} slack {mode} {corner}", "ps", round(1000.0 * value, 1))

    return rows, mismatches, unnamed


# Builds
if len(sys.argv) < 3:
    cannot_run("give the output path and at least one build folder")
out = sys.argv[1]
builds = []
for argument in sys.argv[2:]:
    name, _, path = argument.rpartition("=")
    path = os.path.abspath(path)
    builds.append((name or os.path.basename(path), path))
if len({name for name, _ in builds}) != len(builds):
    cannot_run("two builds have the same name, give them as NAME=PATH")

results = {}
mismatches = []
for name, path in builds:
    for level in LEVELS:
        rows, missed, unnamed = level_figures(path, level)
        results[(name, level)] = rows
        mismatches += [f"{name} {text}" for text in missed]
        if unnamed:
            print(f"note: {name} {level} has {len(unnamed)} buffers that no naming rule places, "
                  f"first {', '.join(unnamed[:5])}")

# Tables, one per level
table = []
for level in LEVELS:
    keys = []
    values = {}
    for name, _ in builds:
        for group, figure, unit, value in results[(name, level)]:
            key = (group, figure, unit)
            if key not in values:
                keys.append(key)
                values[key] = {}
            values[key][name] = value
            table.append({"level": level, "group": group, "figure": figure, "unit": unit,
                          "build": name, "value": value})
    width = max(len(figure) for _, figure, _ in keys)
    print(f"\n{level}")
    print(f"  {'figure':<{width}}  {'unit':<5}" + "".join(f"  {name:>14}" for name, _ in builds))
    group_seen = None
    for key in keys:
        group, figure, unit = key
        if group != group_seen:
            print(f"  [{group}]")
            group_seen = group
        # A count that one build has and another lacks was made, and found nothing.
        empty = 0 if group == "buffers" else "-"
        cells = "".join(f"  {str(values[key].get(name, empty)):>14}" for name, _ in builds)
        print(f"  {figure:<{width}}  {unit:<5}{cells}")

os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
with open(f"{out}.csv", "w", newline="") as channel:
    writer = csv.DictWriter(channel, fieldnames=["level", "group", "figure", "unit", "build", "value"])
    writer.writeheader()
    writer.writerows(table)
with open(f"{out}.json", "w") as channel:
    json.dump({"builds": dict(builds), "figures": table}, channel, indent=1)
print(f"\nwrote {out}.csv and {out}.json")

for text in mismatches:
    print(f"FAIL {text}")
sys.exit(1 if mismatches else 0)
