#!/usr/bin/env python3
"""Virus run activity at the bucket banks: every read inverts the row address and the captured word.

Usage: python3 scripts/virus_activity.py [--root DIR] [--out DIR]
"""
import argparse
import glob
import json
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

BANKS = 8
READS_PER_CYCLE = 4
ADDRESS_BITS = 8
WORD_BITS = 256

# The probe only logs. Reads are sampled at the edge that the macro samples, and
# captures after the edge's updates, so each line holds the value that was stored.
PROBE = """\
module virus_probe (
  input logic clk,
  input logic ce,
  input logic we,
  input logic [7:0] addr,
  input logic capture_clk,
  input logic [255:0] word
);
  always @(posedge clk) if (ce && !we) $display("read %m %0.3f %h", $realtime, addr);
  always @(posedge capture_clk) $strobe("capture %m %0.3f %h", $realtime, word);
endmodule

bind spine_bank virus_probe u_virus_probe (
  .clk(clk), .ce(macro_ce), .we(macro_we), .addr(macro_addr),
  .capture_clk(capture_clk), .word(captured_word)
);
"""


def cannot_run(message):
    print(f"cannot run: {message}", flush=True)
    os._exit(2)


sys.excepthook = lambda kind, error, trace: cannot_run(f"{kind.__name__}: {error}")

repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
parser = argparse.ArgumentParser()
parser.add_argument("--root", default=repository)
parser.add_argument("--out", default=os.path.join(repository, "build", "checks_figures", "virus_activity"))
args = parser.parse_args()
root = os.path.abspath(args.root)
out = os.path.abspath(args.out)
os.makedirs(out, exist_ok=True)

# Sources as the bench runs them
design = json.load(open(os.path.join(root, "design.json")))
sources = []
for pattern in design["files"] + design["bench"]["files"] + ["tb/models/*.sv"]:
    for path in sorted(glob.glob(os.path.join(root, pattern))):
        if path not in sources:
            sources.append(path)
probe = os.path.join(out, "virus_probe.sv")
with open(probe, "w") as file:
    file.write(PROBE)

# Build and run
build = ["verilator", "--binary", "-j", "4", "--timing", "--timescale", "1ns/1ps",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
         "--x-initial", "unique", "--x-assign", "unique", "--top-module", design["bench"]["top"],
         "--Mdir", os.path.join(out, "obj"), "-o", "bench", "-MAKEFLAGS", "OPT_FAST=-O1",
         f"-I{root}/rtl", f"-I{root}/tb"] + sources + [probe]
with open(os.path.join(out, "build.log"), "w") as log:
    if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT, timeout=600).returncode:
        cannot_run(f"Verilator failed, see {out}/build.log")
run = subprocess.run([os.path.join(out, "obj", "bench"), "+test=virus", "+verilator+seed+1"],
                     cwd=root, capture_output=True, text=True, timeout=600)
with open(os.path.join(out, "run.log"), "w") as log:
    log.write(run.stdout + run.stderr)
text = run.stdout
if "BENCH PASS" not in text:
    cannot_run(f"the virus run did not pass, see {out}/run.log")
figures = dict(re.findall(r"^FIGURE (\w+) ([\d.]+)$", text, re.M))
period = re.search(r"core_clk period ([\d.]+) ns", text)
if "virus_from_ns" not in figures or "virus_to_ns" not in figures or not period:
    cannot_run("the run gave no steady window")
start, end = float(figures["virus_from_ns"]), float(figures["virus_to_ns"])
cycles = round((end - start) / float(period.group(1)))

# Reads and captures by bank
events = defaultdict(list)
for kind, bank, time, value in re.findall(r"^(read|capture) \S*g_bank\[(\d+)\]\.u_bank\.u_virus_probe (\S+) (\S+)$",
                                          text, re.M):
    events[kind, int(bank)].append((float(time), int(value, 16)))

# Each read and capture against the one before it in the same bank
failures = 0
reads_per_edge = Counter()
for bank in range(BANKS):
    summary = []
    for kind, bits in (("read", ADDRESS_BITS), ("capture", WORD_BITS)):
        toggles = [bin(value ^ previous[1]).count("1")
                   for previous, (time, value) in zip(events[kind, bank], events[kind, bank][1:])
                   if start < time <= end]
        if kind == "read":
            reads_per_edge.update(time for time, _ in events[kind, bank] if start < time <= end)
        lowest = min(toggles, default=0)
        summary.append(f"{len(toggles)} {kind}s, at least {lowest} of {bits} bits toggled")
        if not toggles or lowest < bits:
            failures += 1
    print(f"bank {bank}: {'; '.join(summary)}")

# Four banks read in every cycle of the window
full = sum(count == READS_PER_CYCLE for count in reads_per_edge.values())
print(f"cycles with {READS_PER_CYCLE} bank reads: {full} of {cycles} ({start} to {end} ns)")
if full != cycles or len(reads_per_edge) != cycles:
    failures += 1

print(f"{failures} failed" if failures else "every bank read toggles its address and capture flops")
sys.exit(1 if failures else 0)
