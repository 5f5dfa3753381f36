#!/usr/bin/env python3
"""Gate-level check that scan_in reaches no register while scan_en is low."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import (ROOT, PROJECT_MODELS, CheckError, Design, Library, clock_source, netlist_of,  # noqa: E402
                        port_name, read_netlist, run, trace_chains)

CHAINS = {"celaeno_lpm": 27, "lpm_pipe": 4}
RING_CHAIN = 26
MACROS = {"fakeram_256x64": (64, 256), "fakeram7_256x256": (256, 256)}
TESTS = ("smoke", "bist")
MIN_SAMPLES = 1000
BENCH_TOP = "celaeno_lpm_tb"
INSTANCE = "dut"
CHUNK = 4096

PROBE = """// Written by scripts/scan_isolation.py
module scan_isolation_probe;

  logic [{state_msb}:0] state;
  logic [{output_msb}:0] outputs;
  logic toggle;
  logic [63:0] random;
  int samples;
  int sample_file;
  int memory_file;

{state}

{outputs}

  initial begin
    string path;
    toggle = $test$plusargs("toggle_scan_in");
    random = 64'h9E37_79B9_7F4A_7C15;
    samples = 0;
    if (!$value$plusargs("samples=%s", path)) begin
      $fatal(1, "no +samples= file given");
    end
    sample_file = $fopen(path, "w");
    if (!$value$plusargs("memories=%s", path)) begin
      $fatal(1, "no +memories= file given");
    end
    memory_file = $fopen(path, "w");
  end

  // The new scan_in value is applied after the sample, half a cycle ahead of the
  // next core_clk edge. The held run steps the same generator and discards it.
  always @(negedge {bench}.core_clk) begin
    $fwrite(sample_file, "%0d %0.3f %b %h %h ", samples, $realtime, {bench}.scan_en, {bench}.scan_in, outputs);
{chunks}
    $fwrite(sample_file, "\\n");
    samples++;
    random = random ^ (random << 13);
    random = random ^ (random >> 7);
    random = random ^ (random << 17);
    if (toggle) begin
      {bench}.scan_in = random[{scan_msb}:0];
    end
  end

  final begin
{memories}
    $fwrite(sample_file, "END %0d\\n", samples);
    $fclose(sample_file);
    $fclose(memory_file);
  end

endmodule

bind {bench} scan_isolation_probe u_scan_isolation_probe ();
"""


def update(path, text):
    """Writes a file only when its text changes, so that Verilator can skip an identical build."""
    path = Path(path)
    if not path.is_file() or path.read_text() != text:
        path.write_text(text)


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def instance_paths(modules, module, path, found):
    for cell, name, _ in module.instances:
        if cell in modules:
            found.add(f"{path}{name}/")
            instance_paths(modules, modules[cell], f"{path}{name}/", found)
    return found


def reference(name, paths):
    """Bench reference of a cell, found by its instance path in the netlist."""
    prefix = max((path for path in paths if name.startswith(path)), key=len, default="")
    parts = [part for part in prefix.split("/") if part] + [name[len(prefix):]]
    return ".".join([BENCH_TOP, INSTANCE] + [escape(part) for part in parts])


def registers(design, modules):
    """Every storage element of the design: flops, clock gate latches and macro read registers."""
    paths = instance_paths(modules, design.top, "", set())
    found = []
    for index, (cell, name, pins) in enumerate(design.cells):
        kind = design.kind(index)
        base = design.library.rvt(cell)
        if kind == "flop":
            output = "QN" if "QN" in pins else "Q"
            found.append(("flop", name, f"{reference(name, paths)}.{output}", 1, index))
        elif kind == "latch":
            found.append(("latch", name, f"{reference(name, paths)}.Q", 1, index))
        elif kind == "gate":
            inner = "" if base == "ICGx1_ASAP7_75t_R" else ".u_model"
            found.append(("clock gate", name, f"{reference(name, paths)}{inner}.enable_latched", 1, index))
        elif cell in MACROS:
            found.append(("macro", name, f"{reference(name, paths)}.rd_out", MACROS[cell][0], index))
    macros = [(name, reference(name, paths), cell) for cell, name, _ in design.cells if cell in MACROS]
    return found, macros


def check_structure(design, partition):
    """Chain and port counts of both levels, as scan_stitch.tcl builds them."""
    for level, found in (("celaeno_lpm", design), ("lpm_pipe", partition)):
        for port in ("scan_en", "scan_in", "scan_out"):
            if port not in found.top.directions:
                raise CheckError(f"{level} has no port {port}")
        chains, errors = trace_chains(found, "scan_in", "scan_out")
        if errors:
            raise CheckError(f"{level}: the chains do not trace: {errors[0]}")
        widths = {len(found.port_nodes[port]) for port in ("scan_in", "scan_out")}
        if widths != {CHAINS[level]} or len(chains) != CHAINS[level]:
            raise CheckError(f"{level}: {len(chains)} chains on scan ports of {sorted(widths)} bits, "
                             f"expected {CHAINS[level]}")
        if level == "celaeno_lpm":
            clocks = {chain["number"]: {clock_source(found, index) for index in chain["flops"]} for chain in chains}
            if clocks[RING_CHAIN] != {"ring_clk"}:
                raise CheckError(f"chain {RING_CHAIN} is clocked by {sorted(map(str, clocks[RING_CHAIN]))}, not ring_clk")
            print(f"celaeno_lpm: {len(chains)} chains, chain {RING_CHAIN} on ring_clk, "
                  f"{sum(len(chain['flops']) for chain in chains)} scan flops")
        else:
            print(f"lpm_pipe: {len(chains)} chains, {sum(len(chain['flops']) for chain in chains)} scan flops")


def write_probe(path, design, found, macros):
    state = []
    position = 0
    for _, _, target, width, _ in found:
        span = f"[{position}]" if width == 1 else f"[{position + width - 1}:{position}]"
        state.append(f"  assign state{span} = {target};")
        position += width
    outputs = [port for port in design.top.ports if design.top.directions[port] == "output" and port != "scan_out"]
    widths = []
    lines = []
    position = 0
    for port in outputs:
        span = design.top.ranges.get(port)
        width = 1 if span is None else abs(span[0] - span[1]) + 1
        target = f"[{position}]" if width == 1 else f"[{position + width - 1}:{position}]"
        lines.append(f"  assign outputs{target} = {BENCH_TOP}.{INSTANCE}.{port};")
        widths.append((port, span, position))
        position += width
    memories = []
    for name, target, cell in macros:
        words = MACROS[cell][1]
        memories.append(f'    $fwrite(memory_file, "{name}");\n'
                        f"    for (int word = 0; word < {words}; word++) begin\n"
                        f'      $fwrite(memory_file, " %h", {target}.memory[word]);\n'
                        f"    end\n"
                        f'    $fwrite(memory_file, "\\n");')
    # The state goes out in slices, most significant first, because Verilator limits the
    # arguments of one $fwrite to 8192 bits.
    bits = sum(entry[3] for entry in found)
    chunks = []
    for low in reversed(range(0, bits, CHUNK)):
        chunks.append(f'    $fwrite(sample_file, "%h", state[{min(bits, low + CHUNK) - 1}:{low}]);')
    scan_msb = len(design.port_nodes["scan_in"]) - 1
    text = PROBE.format(state_msb=bits - 1, output_msb=position - 1, state="\n".join(state),
                        outputs="\n".join(lines), memories="\n".join(memories), chunks="\n".join(chunks),
                        bench=BENCH_TOP, scan_msb=scan_msb)
    update(path, text)
    return widths


def bit_names(found, outputs):
    """Register and output name of every bit of the sample vectors."""
    state = []
    for kind, name, _, width, index in found:
        state += [(kind, name if width == 1 else f"{name}.rd_out[{bit}]", index) for bit in range(width)]
    ports = []
    for port, span, _ in outputs:
        if span is None:
            ports.append(port)
        else:
            low = min(span)
            ports += [f"{port}[{low + bit}]" for bit in range(abs(span[0] - span[1]) + 1)]
    return state, ports


def read_samples(path, width):
    digits = sum((min(width, low + CHUNK) - low + 3) // 4 for low in range(0, width, CHUNK))
    samples = []
    ended = None
    for number, line in enumerate(Path(path).read_text().splitlines()):
        fields = line.split()
        if fields and fields[0] == "END":
            ended = int(fields[1])
            continue
        if (len(fields) != 6 or not fields[0].isdigit() or len(fields[5]) != digits
                or any(not re.fullmatch(r"[0-9a-f]+", field) for field in fields[3:])):
            raise CheckError(f"{path}, line {number + 1}: cannot read the sample")
        samples.append((int(fields[0]), fields[1], fields[2], int(fields[3], 16), int(fields[4], 16), int(fields[5], 16)))
    if ended is None or ended != len(samples):
        raise CheckError(f"{path} is incomplete: {len(samples)} samples, end marker {ended}")
    if any(sample[0] != index for index, sample in enumerate(samples)):
        raise CheckError(f"{path}: sample numbers are not consecutive")
    return samples


def read_memories(path):
    contents = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields:
            contents[fields[0]] = fields[1:]
    return contents


def set_bits(value):
    position = 0
    while value:
        if value & 1:
            yield position
        value >>= 1
        position += 1


def input_nodes(design, index, directions):
    cell, _, pins = design.cells[index]
    if cell not in directions:
        directions[cell] = design.library.pins(cell)
    return [node for pin, direction in directions[cell].items() if direction == "input" for node in pins.get(pin, [])]


def fanin(design, index, storage, directions):
    """Storage cells and input ports that reach the inputs of one cell through logic."""
    cells = set()
    ports = set()
    pending = input_nodes(design, index, directions)
    seen = set()
    while pending:
        node = design.find(pending.pop())
        if node in seen:
            continue
        seen.add(node)
        for driver in design.drivers.get(node, []):
            if driver[0] == "port":
                ports.add(port_name(driver[1], driver[2]))
            elif driver[0] in storage:
                cells.add(driver[0])
            else:
                pending += input_nodes(design, driver[0], directions)
    return cells, ports


def compare(test, folder, state_names, port_names, scan_width, design):
    """Differences between the held and the toggling run of one test, as error lines."""
    held = read_samples(folder / f"{test}_held.samples", len(state_names))
    toggled = read_samples(folder / f"{test}_toggled.samples", len(state_names))
    errors = []

    # Stimulus as intended
    if any(sample[2] != "0" for sample in held + toggled):
        raise CheckError(f"{test}: scan_en was not low in every sample")
    if any(sample[3] != 0 for sample in held):
        raise CheckError(f"{test}: scan_in was not held at 0 in the held run")
    changes = [0] * scan_width
    seen = [set() for _ in range(scan_width)]
    for previous, sample in zip(toggled, toggled[1:]):
        for bit in range(scan_width):
            value = (sample[3] >> bit) & 1
            seen[bit].add(value)
            changes[bit] += value != ((previous[3] >> bit) & 1)
    quiet = [bit for bit in range(scan_width) if len(seen[bit]) < 2 or changes[bit] < len(toggled) // 4]
    if quiet:
        raise CheckError(f"{test}: scan_in bits {quiet} did not toggle in the toggling run")

    # Registers and outputs
    first = {}
    first_port = {}
    differing = 0
    differing_ports = 0
    activity = 0
    for index, (quiet_sample, busy_sample) in enumerate(zip(held, toggled)):
        if index:
            activity |= quiet_sample[5] ^ held[index - 1][5]
        for bit in set_bits((quiet_sample[5] ^ busy_sample[5]) & ~differing):
            first[bit] = (index, quiet_sample[1])
            differing |= 1 << bit
        for bit in set_bits((quiet_sample[4] ^ busy_sample[4]) & ~differing_ports):
            first_port[bit] = (index, quiet_sample[1])
            differing_ports |= 1 << bit
    if len(held) != len(toggled):
        errors.append(f"{test}: the held run took {len(held)} samples and the toggling run {len(toggled)}")
    active = sum(1 for _ in set_bits(activity))
    print(f"{test}: {min(len(held), len(toggled))} samples compared, {active} of {len(state_names)} register bits "
          f"changed in the held run")

    # Leak points
    # A register that differs before every register in its fan-in takes the difference
    # from an input port. The bench answers the outputs, so its inputs can part only
    # after an output has, and later registers are not taken as leak points.
    answered = min((index for index, _ in first_port.values()), default=len(held))
    cell_first = {}
    for bit, (index, when) in first.items():
        cell = state_names[bit][2]
        if cell not in cell_first or index < cell_first[cell][0]:
            cell_first[cell] = (index, when, bit)
    storage = {entry[2] for entry in state_names}
    directions = {}
    leaks = []
    for cell, (index, when, bit) in sorted(cell_first.items(), key=lambda item: (item[1][0], item[1][2])):
        cells, ports = fanin(design, cell, storage, directions)
        if index > answered:
            break
        if all(other not in cell_first or cell_first[other][0] > index for other in cells - {cell}):
            leaks.append((cell, index, when, sorted(port for port in ports if port.startswith("scan_in"))))
        if len(leaks) == 12:
            break
    for cell, index, when, ports in leaks:
        kind, name, _ = state_names[cell_first[cell][2]]
        source = f", reached from {', '.join(ports)}" if ports else ""
        errors.append(f"{test}: leak at {kind} {name}, which differs from sample {index} ({when} ns) "
                      f"ahead of its fan-in{source}")
    for bit, (index, when) in sorted(first.items(), key=lambda item: (item[1][0], item[0]))[:12]:
        kind, name, _ = state_names[bit]
        errors.append(f"{test}: {kind} {name} differs from sample {index} ({when} ns)")
    if len(first) > 12:
        errors.append(f"{test}: {len(first) - 12} more register bits differ")
    for bit, (index, when) in sorted(first_port.items(), key=lambda item: (item[1][0], item[0]))[:6]:
        errors.append(f"{test}: output {port_names[bit]} differs from sample {index} ({when} ns)")

    # Macro contents at the end
    quiet_memory = read_memories(folder / f"{test}_held.memories")
    busy_memory = read_memories(folder / f"{test}_toggled.memories")
    if not quiet_memory or set(quiet_memory) != set(busy_memory):
        raise CheckError(f"{test}: the macro contents were not written for both runs")
    macros = []
    for name in sorted(quiet_memory):
        words = [word for word, (left, right) in enumerate(zip(quiet_memory[name], busy_memory[name])) if left != right]
        if words:
            macros.append(f"{test}: macro {name} holds {len(words)} different words at the end, first word {words[0]}")
    errors += macros[:6]
    if len(macros) > 6:
        errors.append(f"{test}: {len(macros) - 6} more macros differ at the end")
    return errors, min(len(held), len(toggled)), active


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="build/celaeno_lpm/6_final.v", help="celaeno_lpm netlist (.v or .odb)")
    parser.add_argument("--partition", default="build/lpm_pipe/6_final.v", help="lpm_pipe netlist (.v or .odb)")
    parser.add_argument("--out", default="build/checks_sim/scan_isolation", help="work folder")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random initial state")
    parser.add_argument("--test", action="append", help=f"testbench run, by default {', '.join(TESTS)}")
    parser.add_argument("--timeout", type=int, default=900, help="simulation limit in seconds")
    arguments = parser.parse_args()
    tests = arguments.test or list(TESTS)

    started = time.time()
    folder = (ROOT / arguments.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    description = json.loads((ROOT / "design.json").read_text())

    # Netlists
    netlists = [netlist_of(ROOT / arguments.top, folder), netlist_of(ROOT / arguments.partition, folder)]
    modules = {}
    for path in netlists:
        for name, module in read_netlist(path).items():
            if name in modules:
                raise CheckError(f"module {name} is defined twice")
            modules[name] = module
    for name in CHAINS:
        if name not in modules:
            raise CheckError(f"no module {name} in the netlists")
    library = Library(flow_home)
    design = Design(modules, "celaeno_lpm", library)
    partition = Design({"lpm_pipe": modules["lpm_pipe"]}, "lpm_pipe", library)
    check_structure(design, partition)

    # Registers and probe
    found, macros = registers(design, modules)
    counts = {}
    for kind, _, _, width, _ in found:
        counts[kind] = counts.get(kind, 0) + 1
    if not counts.get("flop"):
        raise CheckError("no flop found in the netlists")
    if len(macros) != 40:
        raise CheckError(f"{len(macros)} macros found, expected 40")
    pipes = sorted({name.split("/")[0] for _, name, _, _, _ in found if "/" in name})
    print(f"registers: {counts.get('flop', 0)} flops, {counts.get('latch', 0)} latches, "
          f"{counts.get('clock gate', 0)} clock gate latches, {counts.get('macro', 0)} macro read registers, "
          f"in the top and {', '.join(pipes)}")
    outputs = write_probe(folder / "probe.sv", design, found, macros)
    state_names, port_names = bit_names(found, outputs)
    print(f"compared each core_clk cycle: {len(state_names)} register bits and {len(port_names)} output bits "
          f"(every output but scan_out), and the {len(macros)} macro contents at the end")
    library.write({cell for cell, _, _ in design.cells if cell not in MACROS}, folder / "cells.new")
    update(folder / "cells.v", (folder / "cells.new").read_text())
    (folder / "cells.new").unlink()

    # Build
    # The bench options follow gatesim_bist.py, except that explicit X values become 0.
    # A random X value would draw from the generator that also fills the initial state,
    # and the two runs must draw the same numbers to start from the same state.
    models = [str(path) for path in sorted(PROJECT_MODELS.glob("*.sv"))]
    bench = [str(ROOT / path) for path in description["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "-j", "4", "-MAKEFLAGS", "OPT_FAST=-O",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-Wno-UNOPTFLAT", "--x-initial", "unique", "--x-assign", "0",
               "--top-module", description["bench"]["top"], "-Mdir", str(folder / "obj"), "-o", "bench"]
    command += [str(folder / "cells.v")] + models + [str(path) for path in netlists] + [str(folder / "probe.sv")] + bench
    (folder / "build.cmd").write_text(shlex.join(command) + "\n")
    build_started = time.time()
    run(command, folder / "build.log", 1800)
    built = time.time()

    # Runs
    # Both runs of a test share the seed, so they start from the same random state.
    processes = []
    for test in tests:
        for mode in ("held", "toggled"):
            for suffix in ("samples", "memories"):
                (folder / f"{test}_{mode}.{suffix}").unlink(missing_ok=True)
            command = [str(folder / "obj" / "bench"), f"+test={test}", "+verilator+rand+reset+2",
                       f"+verilator+seed+{arguments.seed}", f"+samples={folder / f'{test}_{mode}.samples'}",
                       f"+memories={folder / f'{test}_{mode}.memories'}"]
            if mode == "toggled":
                command.append("+toggle_scan_in")
            log = open(folder / f"{test}_{mode}.log", "w")
            processes.append((test, mode, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT), log))
    deadline = time.time() + arguments.timeout
    failed = []
    for test, mode, process, log in processes:
        try:
            code = process.wait(timeout=max(1, deadline - time.time()))
        except subprocess.TimeoutExpired:
            for _, _, other, _ in processes:
                other.kill()
            raise CheckError(f"the {test} runs did not finish in {arguments.timeout} s")
        log.close()
        if code != 0:
            failed.append(f"{test} {mode} exited with {code}, see {folder / f'{test}_{mode}.log'}")
    if failed:
        raise CheckError("; ".join(failed))
    finished = time.time()

    # Verdicts
    errors = []
    short = []
    cycles = 0
    for test in tests:
        verdicts = {}
        for mode in ("held", "toggled"):
            log = (folder / f"{test}_{mode}.log").read_text().splitlines()
            verdicts[mode] = "PASS" if "BENCH PASS" in [line.strip() for line in log] else "FAIL"
            print(f"{test} {mode}: testbench {verdicts[mode]}")
        found_errors, compared, active = compare(test, folder, state_names, port_names, len(design.port_nodes["scan_in"]),
                                         design)

        # A leak can break the function in the held run too, so a failing bench there is
        # no reason to stop. The comparison decides, once enough cycles have run.
        if verdicts["held"] != "PASS":
            print(f"WARNING {test}: the testbench fails with scan_in held at 0 as well")
        elif verdicts["toggled"] != "PASS":
            found_errors.append(f"{test}: the testbench fails only with scan_in toggling")
        errors += found_errors
        cycles += compared

        # A difference is a leak however short the run, but a pass needs a busy run.
        if compared < MIN_SAMPLES:
            short.append(f"{test}: only {compared} samples, fewer than {MIN_SAMPLES}")
        if active == 0:
            short.append(f"{test}: no register changed in the held run")
    print(f"times: netlists {build_started - started:.0f} s, build {built - build_started:.0f} s, "
          f"simulation {finished - built:.0f} s, compare {time.time() - finished:.0f} s")
    if errors:
        for error in errors:
            print(f"ERROR {error}")
        print("SCAN ISOLATION FAIL: scan_in reaches registers with scan_en low")
        return 1
    if short:
        raise CheckError("; ".join(short))

    # The sample files of a passing run take about 100 MB and tell nothing more.
    for test in tests:
        for mode in ("held", "toggled"):
            (folder / f"{test}_{mode}.samples").unlink()
    print(f"SCAN ISOLATION PASS: {len(state_names)} register bits over {cycles} core_clk cycles in "
          f"{len(tests)} tests, none follows scan_in")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"SCAN ISOLATION ERROR: {error}")
        sys.exit(2)
    except Exception as error:
        print(f"SCAN ISOLATION ERROR: {type(error).__name__}: {error}")
        raise SystemExit(2)
