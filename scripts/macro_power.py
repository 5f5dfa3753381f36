#!/usr/bin/env python3
"""Macro power in a sign-off run's power and IR inputs, against the specification's figures.

Usage: python3 scripts/macro_power.py build/signoff/lpm_pipe
       python3 scripts/macro_power.py build/signoff/celaeno_lpm build/signoff/lpm_pipe
"""
import csv
import glob
import json
import os
import re
import sys

MACRO_MW = {"fakeram_256x64": 2.5, "fakeram7_256x256": 8.0}
MACROS = {
    "lpm_pipe": {"fakeram_256x64": 8},
    "celaeno_lpm": {"fakeram7_256x256": 8, "lpm_pipe": 4},
}


def cannot_run(message):
    print(f"cannot run: {message}", flush=True)
    os._exit(2)


sys.excepthook = lambda kind, error, trace: cannot_run(f"{kind.__name__}: {error}")


def report(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        cannot_run(f"{path} is missing")
    return json.load(open(path))


if len(sys.argv) not in (2, 3):
    cannot_run("give a sign-off run folder, and for the top the partition's")
run = sys.argv[1]
level = report(run).get("top")
if level not in MACROS:
    cannot_run(f"{run} is a run of {level}")
figures = dict(MACRO_MW)

# A partition counts at its own run's virus power
if "lpm_pipe" in MACROS[level]:
    if len(sys.argv) != 3:
        cannot_run("the top needs the partition's run")
    partition = report(sys.argv[2])
    items = partition.get("checks", {}).get("power", {}).get("items", [])
    if partition.get("top") != "lpm_pipe" or not any("test=virus" in item["text"] for item in items):
        cannot_run(f"{sys.argv[2]} holds no virus power of lpm_pipe")
    figures["lpm_pipe"] = partition["figures"]["power_mw"]

# Power of each macro in the power report
table = os.path.join(run, "power", "instances.tsv")
if not os.path.isfile(table):
    cannot_run(f"{table} is missing")
rows = {row["instance"]: row for row in csv.DictReader(open(table), delimiter="\t")
        if row["cell"] in MACROS[level]}

# Power that the grid analysis loads on each instance, per supply net
loads = {}
for script in sorted(glob.glob(os.path.join(run, "ir", "*.tcl"))):
    found = re.search(r"^set ::so::watts \[list (.*)\]$", open(script).read(), re.M)
    if not found:
        cannot_run(f"{script} lists no instance power")
    words = [word.replace("\\", "") for word in re.findall(r'"([^"]*)"', found.group(1))]
    loads[os.path.basename(script)[:-4]] = dict(zip(words[::2], map(float, words[1::2])))
if not loads:
    cannot_run(f"{run}/ir holds no grid analysis")

failures = 0
counts = {cell: sum(row["cell"] == cell for row in rows.values()) for cell in MACROS[level]}
if counts != MACROS[level]:
    failures += 1
    print(f"FAIL macros {counts}, expected {MACROS[level]}")

# The switching power of the nets that a macro drives is counted apart, as for any
# cell. The rest of its power must be the figure, with the Liberty's own zeroed.
for name, row in sorted(rows.items()):
    figure = figures[row["cell"]]
    switching = float(row["switching_w"]) * 1e3
    own = [(loads[net][name] * 1e3 - switching) if name in loads[net] else None for net in sorted(loads)]
    held = all(value is not None and abs(value - figure) <= 1e-6 * figure for value in own)
    shown = ", ".join("missing" if value is None else f"{value:.4f}" for value in own)
    print(f"{'' if held else 'FAIL '}{name} {row['cell']}: own {shown} mW on {', '.join(sorted(loads))} "
          f"(figure {figure:.4f} mW), {switching:.4f} mW switching")
    failures += not held

print(f"{failures} failed" if failures else f"{level}: every macro at its figure")
sys.exit(1 if failures else 0)
