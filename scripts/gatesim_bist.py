#!/usr/bin/env python3
"""Testbench BIST run on gate-level netlists of the partitions and, optionally, the top."""

import argparse
import glob
import json
import os
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import ROOT, PROJECT_MODELS, CheckError, Library, netlist_of, read_netlist, run  # noqa: E402

MACROS = {"fakeram_256x64": 32, "fakeram7_256x256": 8}

# A March C- run takes 256 writes and 256 reads in element 0 and 5, and one of each per
# word in elements 1 to 4.
MARCH_WRITES = 5 * 256
MARCH_READS = 5 * 256

MONITOR = """// Written by scripts/gatesim_bist.py
module macro_monitor #(
  parameter string KIND = ""
) (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  int writes = 0;
  int reads = 0;

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      writes++;
    end
    if (ce_in && !we_in) begin
      reads++;
    end
  end

  final $display("MACRO %s %m writes %0d reads %0d", KIND, writes, reads);

endmodule

{binds}
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", default="build/lpm_pipe/6_final.v", help="lpm_pipe netlist (.v or .odb)")
    parser.add_argument("--top", default="build/celaeno_lpm/6_final.v", help="celaeno_lpm netlist (.v or .odb)")
    parser.add_argument("--rtl-top", action="store_true", help="simulate the top as RTL around the partition netlists")
    parser.add_argument("--model", action="append", default=[],
                        help="model file that replaces the project's model of the same module")
    parser.add_argument("--out", default="build/checks_sim/bist", help="work folder")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random initial state")
    parser.add_argument("--timeout", type=int, default=7200, help="simulation limit in seconds")
    arguments = parser.parse_args()

    folder = (ROOT / arguments.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    description = json.loads((ROOT / "design.json").read_text())

    # Netlists
    netlists = [netlist_of(ROOT / arguments.partition, folder)]
    if not arguments.rtl_top:
        netlists.insert(0, netlist_of(ROOT / arguments.top, folder))
    modules = {}
    for path in netlists:
        for name, module in read_netlist(path).items():
            if name in modules:
                raise CheckError(f"module {name} is defined twice")
            modules[name] = module
    for name in ["lpm_pipe"] + ([] if arguments.rtl_top else ["celaeno_lpm"]):
        if name not in modules:
            raise CheckError(f"no module {name} in the netlists")
    cells = {cell for module in modules.values() for cell, _, _ in module.instances if cell not in modules}

    # RTL around the netlists
    # With the top as RTL, a file is left out when a netlist defines one of its modules.
    sources = []
    for pattern in description["files"] if arguments.rtl_top else []:
        for path in sorted(glob.glob(str(ROOT / pattern))):
            defined = re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M)
            if path not in sources and not any(name in modules for name in defined):
                sources.append(path)

    # Models
    replaced = {}
    for path in arguments.model:
        for name in re.findall(r"^\s*module\s+(\w+)", (ROOT / path).read_text(), re.M):
            replaced[name] = str((ROOT / path).resolve())
    models = []
    for path in sorted(PROJECT_MODELS.glob("*.sv")):
        names = re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M)
        if not any(name in replaced for name in names):
            models.append(str(path))
    models += sorted(set(replaced.values()))
    Library(flow_home).write(cells, folder / "cells.v")
    binds = "\n".join(f'bind {macro} macro_monitor #(.KIND("{macro}")) u_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in));'
                      for macro in MACROS)
    (folder / "monitor.sv").write_text(MONITOR.format(binds=binds))
    bench = [str(ROOT / path) for path in description["bench"]["files"]]

    # Build
    # The options are those of the RTL testbench, but the C++ is compiled with -O only.
    # The netlists make functions so large that -Os takes half an hour for a run of
    # under a minute. Flops start from random values rather than X, as in silicon.
    started = time.time()
    command = ["verilator", "--binary", "--timing", "-j", "4", "-MAKEFLAGS", "OPT_FAST=-O", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-UNOPTFLAT",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", description["bench"]["top"],
               "-Mdir", str(folder / "obj"), "-o", "bench"]
    command += sources + [str(folder / "cells.v")] + models + [str(path) for path in netlists]
    command += [str(folder / "monitor.sv")] + bench
    (folder / "build.cmd").write_text(" ".join(command) + "\n")
    run(command, folder / "build.log", 7200)
    built = time.time()

    # Run
    run([str(folder / "obj" / "bench"), "+test=bist", "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
        folder / "simulation.log", arguments.timeout)
    finished = time.time()

    # Verdict
    log = (folder / "simulation.log").read_text().splitlines()
    errors = []
    for line in log:
        if line.startswith("BENCH") or line.startswith("test ") or line.startswith("results") or "Verilator: $finish" in line:
            print(line.strip())
    if not any(line.strip() == "BENCH PASS" for line in log):
        errors.append("the testbench did not report BENCH PASS")
    errors += [line.strip() for line in log if "BENCH FAIL" in line or re.search(r"%Error|%Fatal|Assertion failed", line)]
    operations = {macro: [] for macro in MACROS}
    for line in log:
        match = re.match(r"MACRO (\w+) (\S+) writes (\d+) reads (\d+)$", line.strip())
        if not match:
            continue
        macro, path, writes, reads = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        operations[macro].append((writes, reads))
        if writes < MARCH_WRITES or reads < MARCH_READS:
            errors.append(f"{path}: {writes} writes and {reads} reads, fewer than one March C- run")
    for macro, expected in MACROS.items():
        if len(operations[macro]) != expected:
            errors.append(f"{len(operations[macro])} {macro} macros reported, expected {expected}")
        if operations[macro]:
            writes = min(count[0] for count in operations[macro])
            reads = min(count[1] for count in operations[macro])
            print(f"{macro}: {len(operations[macro])} macros, at least {writes} writes and {reads} reads each")
    print(f"times: build {built - started:.0f} s, simulation {finished - built:.0f} s")
    if errors:
        for error in errors[:30]:
            print(f"ERROR {error}")
        print("GATESIM BIST FAIL")
        return 1
    print("GATESIM BIST PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"GATESIM BIST FAIL: {error}")
        sys.exit(1)
