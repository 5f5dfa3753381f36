#!/usr/bin/env python3
"""Scan shift simulation through every chain of a gate-level netlist."""

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MAX_CHAIN = 800
PERIOD_NS = 10
KIT_MODELS = "platforms/asap7/verilog/stdcell"
PROJECT_MODELS = ROOT / "tb" / "models"


class CheckError(Exception):
    pass


# Structural Verilog reader
# It reads what OpenROAD and Yosys write: declarations, assigns and instances with named
# connections. Anything else stops the check.

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Tokens:
    def __init__(self, text, where):
        self.items = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        self.where = where

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError(f"{self.where}: expected {expected or 'a token'}, found {token}")
        self.position += 1
        return token


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def read_range(stream):
    stream.take("[")
    msb = int(stream.take())
    stream.take(":")
    lsb = int(stream.take())
    stream.take("]")
    return msb, lsb


def read_expression(stream):
    """Terms of a connection, most significant first."""
    token = stream.peek()
    if token == ")":
        return []
    if token == "{":
        stream.take("{")
        terms = []
        while True:
            terms += read_expression(stream)
            if stream.peek() == ",":
                stream.take(",")
                continue
            stream.take("}")
            return terms
    token = stream.take()
    if "'" in token:
        size, value = token.split("'")
        base = {"b": 2, "h": 16, "o": 8, "d": 10}[value.lstrip("sS")[0].lower()]
        digits = value.lstrip("sS")[1:].replace("_", "")
        if re.search(r"[xXzZ]", digits):
            raise CheckError(f"{stream.where}: constant {token} is not supported")
        number = int(digits, base)
        return [("const", str((number >> bit) & 1)) for bit in reversed(range(int(size)))]
    name = identifier(token)
    if stream.peek() == "[" and not token.startswith("\\"):
        stream.take("[")
        msb = int(stream.take())
        if stream.peek() == ":":
            stream.take(":")
            lsb = int(stream.take())
            stream.take("]")
            return [("net", name, (msb, lsb))]
        stream.take("]")
        return [("net", name, msb)]
    return [("net", name, None)]


def read_netlist(path):
    stream = Tokens(Path(path).read_text(), str(path))
    modules = {}
    while stream.peek() is not None:
        stream.take("module")
        module = Module(identifier(stream.take()))
        stream.take("(")
        while stream.peek() != ")":
            module.ports.append(identifier(stream.take()))
            if stream.peek() == ",":
                stream.take(",")
        stream.take(")")
        stream.take(";")
        while stream.peek() != "endmodule":
            keyword = stream.take()
            if keyword in ("input", "output", "inout", "wire"):
                span = read_range(stream) if stream.peek() == "[" else None
                while True:
                    name = identifier(stream.take())
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if stream.take() == ";":
                        break
            elif keyword == "assign":
                left = read_expression(stream)
                stream.take("=")
                right = read_expression(stream)
                stream.take(";")
                module.assigns.append((left, right))
            else:
                name = identifier(stream.take())
                stream.take("(")
                pins = {}
                while stream.peek() != ")":
                    stream.take(".")
                    pin = identifier(stream.take())
                    stream.take("(")
                    pins[pin] = read_expression(stream)
                    stream.take(")")
                    if stream.peek() == ",":
                        stream.take(",")
                stream.take(")")
                stream.take(";")
                module.instances.append((identifier(keyword), name, pins))
        stream.take("endmodule")
        modules[module.name] = module
    return modules


# Cell models
# The kit has RVT models only. Every threshold variant gets a copy of the RVT model under
# its own name, since the function does not depend on the threshold.

VARIANT = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL|SRAM)$")


def model_blocks(text):
    blocks = {}
    for match in re.finditer(r"^\s*(module|primitive)\s+(\w+).*?^\s*end\1\b", text, re.S | re.M):
        blocks[match.group(2)] = match.group(0).strip()
    return blocks


def model_pins(block):
    stream = Tokens(block, "model")
    stream.take()
    stream.take()
    pins = {}
    direction = None
    while stream.peek() is not None:
        token = stream.take()
        if token in ("input", "output", "inout"):
            direction = token
        elif token in (";", ")"):
            direction = None
        elif direction and token in ("logic", "wire", "reg", "signed"):
            continue
        elif direction and token == "[":
            while stream.take() != "]":
                pass
        elif direction and re.match(r"[A-Za-z_]", token):
            pins[token] = direction
    return pins


class Library:
    """Function models of the cells that the netlists use."""

    def __init__(self, flow_home):
        kit = Path(flow_home) / KIT_MODELS
        files = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v"))
        if not files:
            raise CheckError(f"no ASAP7 cell models under {kit}")
        self.kit_files = files + [kit / "empty.v"]
        self.kit = {}
        for path in self.kit_files:
            self.kit.update(model_blocks(path.read_text()))
        self.project = {}
        for path in sorted(PROJECT_MODELS.glob("*.sv")):
            self.project.update(model_blocks(path.read_text()))
        if "ICGx1_ASAP7_75t_R" not in self.project:
            raise CheckError(f"no ICGx1 model in {PROJECT_MODELS}")

    def rvt(self, cell):
        match = VARIANT.match(cell)
        return match.group(1) + "R" if match else cell

    def block(self, cell):
        base = self.rvt(cell)

        # Every clock gate size runs on the project's ICGx1 model
        if base.startswith("ICG"):
            return self.project["ICGx1_ASAP7_75t_R"]
        if cell in self.project:
            return self.project[cell]
        if base in self.kit:
            return self.kit[base]
        raise CheckError(f"no simulation model for cell {cell}")

    def pins(self, cell):
        return model_pins(self.block(cell))

    def kind(self, cell):
        base = self.rvt(cell)
        block = self.block(cell)
        pins = self.pins(cell)
        if base.startswith("ICG"):
            return "gate"
        if "altos_dff" in block:
            return "flop"
        if "altos_latch" in block:
            return "latch"
        if set(pins) == {"A", "Y"}:
            return "inverter" if re.search(r"^\s*not\s*\(Y,\s*A\)", block, re.M) else "buffer"
        return "logic"

    def write(self, cells, path):
        """Writes the models of the given cells for simulation."""
        text = [f"// Written by scripts/scan_shift.py from the kit's models in {self.kit_files[0].parent}",
                "`timescale 1ns/10ps"]
        primitives = set()
        for cell in sorted(cells):
            if cell in self.project:
                continue
            base = self.rvt(cell)
            if base.startswith("ICG"):
                if cell != "ICGx1_ASAP7_75t_R":
                    text.append(f"module {cell} (GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\n"
                                f"  ICGx1_ASAP7_75t_R u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                                f"endmodule")
                continue
            block = self.kit.get(base)
            if block is None:
                raise CheckError(f"no simulation model for cell {cell}")
            block = re.sub(rf"^(\s*module\s+){base}\b", rf"\g<1>{cell}", block)

            # Zero-delay UDP outputs race the buffers of the clock tree, so a flop
            # whose clock comes through fewer buffers would pass a value on in the same
            # edge. Every storage output is delayed by 10 ps to avoid that.
            if self.kind(cell) in ("flop", "latch"):
                block, count = re.subn(r"\bbuf\s*\((\w+),\s*(int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", block)
                if count != 1:
                    raise CheckError(f"cannot find the storage output of the model of {base}")
            primitives.update(re.findall(r"^\s*(altos_\w+)\s*\(", block, re.M))
            text.append(block)
        for name in sorted(primitives):
            if name not in self.kit:
                raise CheckError(f"no primitive {name} in the kit's models")
            text.insert(2, self.kit[name])
        Path(path).write_text("\n\n".join(text) + "\n")


# Flat connectivity

class Design:
    def __init__(self, modules, top, library):
        if top not in modules:
            raise CheckError(f"no module {top} in the netlists")
        self.modules = modules
        self.library = library
        self.parent = []
        self.keys = {}
        self.cells = []
        self.top = modules[top]
        self.elaborate(self.top, "", None)
        self.connect()

    def node(self, key):
        if key not in self.keys:
            self.keys[key] = len(self.parent)
            self.parent.append(len(self.parent))
        return self.keys[key]

    def find(self, node):
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def union(self, first, second):
        self.parent[self.find(first)] = self.find(second)

    def bits(self, module, path, terms):
        nodes = []
        for term in terms:
            if term[0] == "const":
                nodes.append(self.node(("const", term[1])))
                continue
            _, name, select = term
            if select is None:
                select = module.ranges.get(name)
            if select is None or isinstance(select, int):
                indexes = [select]
            else:
                step = -1 if select[0] >= select[1] else 1
                indexes = range(select[0], select[1] + step, step)
            nodes += [self.node((path, name, index)) for index in indexes]
        return nodes

    def elaborate(self, module, path, binding):
        if binding is not None:
            for port in module.ports:
                inner = self.bits(module, path, [("net", port, None)])
                outer = binding.get(port, [])
                if outer and len(outer) != len(inner):
                    raise CheckError(f"{path[:-1]}: port {port} has {len(inner)} bits, connected to {len(outer)}")
                for first, second in zip(inner, outer):
                    self.union(first, second)
        for left, right in module.assigns:
            left_bits = self.bits(module, path, left)
            right_bits = self.bits(module, path, right)
            if len(left_bits) != len(right_bits):
                raise CheckError(f"{module.name}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for first, second in zip(left_bits, right_bits):
                self.union(first, second)
        for cell, name, pins in module.instances:
            if cell in self.modules:
                binding = {pin: self.bits(module, path, terms) for pin, terms in pins.items()}
                self.elaborate(self.modules[cell], f"{path}{name}/", binding)
            else:
                self.cells.append((cell, path + name, {pin: self.bits(module, path, terms) for pin, terms in pins.items()}))

    def connect(self):
        self.loads = {}
        self.drivers = {}
        self.kinds = {}
        directions = {}
        for index, (cell, name, pins) in enumerate(self.cells):
            if cell not in directions:
                directions[cell] = self.library.pins(cell)
                self.kinds[cell] = self.library.kind(cell)
            for pin, nodes in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise CheckError(f"{name}: the model of {cell} has no pin {pin}")
                table = self.drivers if direction == "output" else self.loads
                for bit, node in enumerate(nodes):
                    table.setdefault(self.find(node), []).append((index, pin, bit))
        self.port_nodes = {}
        for port in self.top.ports:
            nodes = [self.find(node) for node in self.bits(self.top, "", [("net", port, None)])]
            self.port_nodes[port] = nodes
            table = self.drivers if self.top.directions[port] == "input" else self.loads
            span = self.top.ranges.get(port)
            for position, node in enumerate(nodes):
                bit = None if span is None else span[0] - position if span[0] >= span[1] else span[0] + position
                table.setdefault(node, []).append(("port", port, bit))

    def net(self, index, pin):
        nodes = self.cells[index][2].get(pin)
        return self.find(nodes[0]) if nodes else None

    def kind(self, index):
        return self.kinds[self.cells[index][0]]

    def name(self, index):
        return self.cells[index][1]


# Chain tracing

def port_name(port, bit):
    return port if bit is None else f"{port}[{bit}]"


def clock_source(design, index):
    """Top port that clocks a flop, through buffers, inverters and clock gates."""
    node = design.net(index, "CLK")
    for _ in range(200):
        drivers = design.drivers.get(node, [])
        if len(drivers) != 1:
            return None
        driver = drivers[0]
        if driver[0] == "port":
            return port_name(driver[1], driver[2])
        kind = design.kind(driver[0])
        if kind in ("buffer", "inverter"):
            node = design.net(driver[0], "A")
        elif kind == "gate":
            node = design.net(driver[0], "CLK")
        else:
            return None
    return None


def data_source(design, node):
    """Driver of a net, through buffers and inverters."""
    for _ in range(200):
        drivers = design.drivers.get(node, [])
        if len(drivers) != 1:
            return None
        driver = drivers[0]
        if driver[0] == "port" or design.kind(driver[0]) not in ("buffer", "inverter"):
            return driver
        node = design.net(driver[0], "A")
    return None


def scan_sinks(design, node, inverted, found, scan_out, depth=0):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
    if depth > 200:
        raise CheckError("buffer loop on a scan path")
    for load in design.loads.get(node, []):
        if load[0] == "port":
            if load[1] == scan_out:
                found.append((load, inverted))
            continue
        index, pin, _ = load
        kind = design.kind(index)
        if kind in ("buffer", "inverter") and pin == "A":
            scan_sinks(design, design.net(index, "Y"), inverted ^ (kind == "inverter"), found, scan_out, depth + 1)
        elif kind == "flop" and pin == "SI" and design.net(index, "SI") != design.net(index, "D"):
            found.append((load, inverted))
    return found


def trace_chains(design, scan_in, scan_out):
    chains = []
    errors = []
    inputs = design.port_nodes[scan_in]
    span = design.top.ranges.get(scan_in, (0, 0))
    for position, node in enumerate(inputs):
        number = span[0] - position if span[0] >= span[1] else span[0] + position
        flops = []
        inverted = False
        seen = set()
        while True:
            sinks = scan_sinks(design, node, inverted, [], scan_out)
            last = design.name(flops[-1]) if flops else f"{scan_in}[{number}]"
            if len(sinks) != 1:
                what = "reaches nothing" if not sinks else "reaches " + ", ".join(
                    port_name(sink[1], sink[2]) if sink[0] == "port" else design.name(sink[0]) for sink, _ in sinks)
                errors.append(f"chain {number}: the scan path after {last} {what}")
                break
            sink, inverted = sinks[0]
            if sink[0] == "port":
                if sink[1] != scan_out or sink[2] != number:
                    errors.append(f"chain {number}: ends at {port_name(sink[1], sink[2])}, not {scan_out}[{number}]")
                chains.append({"number": number, "flops": flops, "inverted": inverted})
                break
            index = sink[0]
            if index in seen:
                errors.append(f"chain {number}: loops back to {design.name(index)}")
                break
            seen.add(index)
            flops.append(index)
            output = "QN" if "QN" in design.cells[index][2] else "Q"
            inverted ^= output == "QN"
            node = design.net(index, output)
    return sorted(chains, key=lambda chain: chain["number"]), errors


def asynchronous_inputs(top):
    """Reset ports that the design's description marks as asynchronous to every clock."""
    ports = set()
    for path in [ROOT / "design.json"] + sorted((ROOT / "designs").glob("*.json")):
        description = json.loads(path.read_text())
        if description.get("top") != top:
            continue
        for reset in [description.get("reset", {})] + description.get("more_resets", []):
            if reset.get("port") and reset.get("sync") is False:
                ports.add(reset["port"])
    return ports


def check_structure(design, scan_in, scan_out):
    chains, errors = trace_chains(design, scan_in, scan_out)
    if len(design.port_nodes[scan_in]) != len(design.port_nodes[scan_out]):
        errors.append(f"{scan_in} and {scan_out} differ in width")

    flops = [index for index in range(len(design.cells)) if design.kind(index) == "flop"]
    clocks = {index: clock_source(design, index) for index in flops}
    chained = {}
    for chain in chains:
        number = chain["number"]
        for index in chain["flops"]:
            chained.setdefault(index, []).append(number)
        domains = sorted({str(clocks[index]) for index in chain["flops"]})
        chain["clock"] = ",".join(domains)
        if not chain["flops"]:
            errors.append(f"chain {number}: holds no flop")
        if len(chain["flops"]) > MAX_CHAIN:
            errors.append(f"chain {number}: {len(chain['flops'])} flops, more than {MAX_CHAIN}")
        if len(domains) != 1 or domains[0] == "None":
            errors.append(f"chain {number}: flops on clocks {chain['clock']}")
    for index, numbers in chained.items():
        if len(numbers) > 1:
            errors.append(f"{design.name(index)} sits on chains {numbers}")

    # Synchronizer stages
    # The first stages of synchronizers and both stages of a reset synchronizer stay off
    # the chains, so that shifting never drives a crossing. A first stage takes its data
    # straight from another clock's flop or from an asynchronous reset port.
    resets = asynchronous_inputs(design.top.name)
    sources = {index: data_source(design, design.net(index, "D")) for index in flops}
    first_stages = set()
    for index in flops:
        source = sources[index]
        if source is None:
            continue
        if source[0] == "port" and source[1] in resets:
            first_stages.add(index)
        elif source[0] != "port" and design.kind(source[0]) == "flop" and clocks[source[0]] != clocks[index]:
            first_stages.add(index)
    stages = set(first_stages)
    for index in flops:
        source = sources[index]
        if source and source[0] in first_stages and sources[source[0]][0] == "port":
            stages.add(index)

    # Flops off the chains
    unchained = [index for index in flops if index not in chained and index not in stages]
    for index in unchained[:20]:
        errors.append(f"{design.name(index)} ({design.cells[index][0]}) is on no chain")
    if len(unchained) > 20:
        errors.append(f"{len(unchained) - 20} more flops are on no chain")
    warnings = [f"synchronizer stage {design.name(index)} is on chain {chained[index][0]}"
                for index in sorted(stages) if index in chained]
    return chains, sorted(stages - set(chained)), errors, warnings


# Simulation

BENCH = """`timescale 1ns/1ps
// Written by scripts/scan_shift.py
module scan_shift_bench;
{declarations}
  reg [{msb}:0] pattern [0:{cycles}];
  integer cycle;
  integer samples;

  {top} dut (
{connections}
  );

{clocks}
  initial begin
    $readmemb("{pattern}", pattern);
    samples = $fopen("{samples}", "w");
    for (cycle = 0; cycle <= {cycles}; cycle = cycle + 1) begin
      #1 {scan_in} = pattern[cycle];
      #3 $fwrite(samples, "%b\\n", {scan_out});
      #{rest};
    end
    $fclose(samples);
    $display("SHIFT DONE");
    $finish;
  end

endmodule
"""


def write_bench(design, folder, clocks, scan_en, scan_in, scan_out, cycles):
    top = design.top
    declarations = []
    connections = []
    for port in top.ports:
        span = top.ranges.get(port)
        width = "" if span is None else f"[{span[0]}:{span[1]}] "
        size = 1 if span is None else abs(span[0] - span[1]) + 1
        if top.directions[port] == "output":
            if port == scan_out:
                declarations.append(f"  wire {width}{port};")
                connections.append(f"    .{port}({port})")
            else:
                connections.append(f"    .{port}()")
        elif port in clocks or port in (scan_en, scan_in):
            declarations.append(f"  reg {width}{port} = {size}'d{1 if port == scan_en else 0};")
            connections.append(f"    .{port}({port})")
        else:
            connections.append(f"    .{port}({size}'d0)")
    clock_lines = [f"  initial forever begin\n    #{PERIOD_NS // 2} {clock} = 1'b1;\n    #{PERIOD_NS // 2} {clock} = 1'b0;\n  end"
                   for clock in sorted(clocks)]
    span = top.ranges.get(scan_out, (0, 0))
    text = BENCH.format(declarations="\n".join(declarations), msb=max(span), cycles=cycles, top=top.name,
                        connections=",\n".join(connections), clocks="\n\n".join(clock_lines),
                        pattern=folder / "pattern.mem", samples=folder / "samples.txt", scan_in=scan_in,
                        scan_out=scan_out, rest=PERIOD_NS - 4)
    (folder / "bench.v").write_text(text)


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")


def netlist_of(path, folder):
    """A netlist file, written from a database when an .odb is given."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} does not exist")
    if path.suffix != ".odb":
        return path
    netlist = folder / (path.stem + ".v")
    script = folder / (path.stem + "_netlist.tcl")
    script.write_text(f"read_db {path.resolve()}\nwrite_verilog {netlist.resolve()}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", str(script)], folder / (path.stem + "_netlist.log"), 600)
    return netlist


# The final netlists of both levels, each partition copy as its own final netlist
LEVELS = {
    "lpm_pipe": ["build/lpm_pipe/6_final.v"],
    "celaeno_lpm": ["build/celaeno_lpm/6_final.v", "build/lpm_pipe/6_final.v"],
}


def check_level(top, paths, folder, seed, timeout):
    started = time.time()
    folder.mkdir(parents=True, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")

    # Netlists and models
    netlists = [netlist_of(path, folder) for path in paths]
    modules = {}
    for path in netlists:
        for name, module in read_netlist(path).items():
            if name in modules:
                raise CheckError(f"module {name} is defined twice")
            modules[name] = module
    top = top or next(iter(modules))
    library = Library(flow_home)
    design = Design(modules, top, library)
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in design.top.directions:
            raise CheckError(f"{top} has no port {port}")

    # Chains from the netlist
    chains, exempt, errors, warnings = check_structure(design, "scan_in", "scan_out")
    flops = sum(1 for index in range(len(design.cells)) if design.kind(index) == "flop")
    print(f"{top}: {len(design.cells)} cells, {flops} flops, {len(chains)} chains traced")
    for chain in chains:
        print(f"chain {chain['number']:2d}: {len(chain['flops']):4d} flops on {chain['clock']}, "
              f"scan_out {'inverted' if chain['inverted'] else 'true'}")
    if exempt:
        print(f"off the chains: {len(exempt)} synchronizer stages")
        for index in exempt:
            print(f"  {design.name(index)}")
    for warning in warnings:
        print(f"WARNING {warning}")
    if errors:
        for error in errors:
            print(f"ERROR {error}")
        print(f"SCAN SHIFT FAIL: {top}: {len(errors)} structural errors")
        return 1

    # Stimulus
    clocks = sorted({clock_source(design, index) for chain in chains for index in chain["flops"]})
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = 2 * longest + 16
    width = len(design.port_nodes["scan_in"])
    generator = random.Random(seed)
    pattern = [[generator.getrandbits(1) for _ in range(width)] for _ in range(cycles + 1)]
    (folder / "pattern.mem").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
    write_bench(design, folder, clocks, "scan_en", "scan_in", "scan_out", cycles)
    library.write({cell for cell, _, _ in design.cells}, folder / "cells.v")

    # Four-state simulation, so that an unknown at scan_out is a mismatch
    models = [str(PROJECT_MODELS / "lpm_cells.sv")] + [str(path) for path in sorted(PROJECT_MODELS.glob("fakeram*.sv"))]
    build_started = time.time()
    run(["iverilog", "-g2012", "-o", str(folder / "bench.vvp"), "-s", "scan_shift_bench", str(folder / "bench.v"),
         str(folder / "cells.v")] + models + [str(path) for path in netlists], folder / "build.log", 1800)
    simulation_started = time.time()
    run(["vvp", "-n", str(folder / "bench.vvp")], folder / "simulation.log", timeout)
    finished = time.time()
    if "SHIFT DONE" not in (folder / "simulation.log").read_text():
        raise CheckError(f"the simulation did not finish, see {folder / 'simulation.log'}")

    # Every bit leaves its chain exactly the chain's length later
    samples = (folder / "samples.txt").read_text().split()
    if len(samples) != cycles + 1 or any(not re.fullmatch(r"[01xz]{%d}" % width, line) for line in samples):
        raise CheckError(f"{folder / 'samples.txt'} does not hold {cycles + 1} samples of {width} bits")
    failed = 0
    for chain in chains:
        number = chain["number"]
        length = len(chain["flops"])
        mismatches = []
        for cycle in range(cycles + 1 - length):
            expected = str(pattern[cycle][number] ^ chain["inverted"])
            seen = samples[cycle + length][width - 1 - number]
            if seen != expected:
                mismatches.append(cycle)
        checked = cycles + 1 - length
        if mismatches:
            failed += 1
            first = mismatches[0]
            print(f"ERROR chain {number}: {len(mismatches)} of {checked} bits wrong, first the bit shifted in at cycle "
                  f"{first}, seen {samples[first + length][width - 1 - number]} after {length} cycles")
        else:
            print(f"chain {number:2d}: {checked} bits out after {length} cycles, all correct")
    print(f"times: trace {build_started - started:.0f} s, build {simulation_started - build_started:.0f} s, "
          f"simulation {finished - simulation_started:.0f} s")
    if failed:
        print(f"SCAN SHIFT FAIL: {top}: {failed} chains shift wrongly")
        return 1
    print(f"SCAN SHIFT PASS: {top}: {len(chains)} chains, {sum(len(chain['flops']) for chain in chains)} flops")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="*",
                        help="gate-level netlists (.v) or databases (.odb), the top's first; both levels' final netlists by default")
    parser.add_argument("--top", help="top module, by default the first module of the first netlist")
    parser.add_argument("--out", help="work folder of a given netlist, or the parent of each level's folder")
    parser.add_argument("--seed", type=int, default=1, help="seed of the shifted pattern")
    parser.add_argument("--timeout", type=int, default=3600, help="simulation limit in seconds")
    arguments = parser.parse_args()

    runs = {arguments.top: arguments.netlists} if arguments.netlists else LEVELS
    failed = 0
    for top, paths in runs.items():
        name = f"scan_{top or Path(paths[0]).stem}"
        folder = ROOT / arguments.out if arguments.out and arguments.netlists else ROOT / (arguments.out or "build/checks_sim") / name
        try:
            failed += check_level(top, [ROOT / path for path in paths], folder.resolve(), arguments.seed, arguments.timeout)
        except CheckError as error:
            print(f"SCAN SHIFT FAIL: {top or paths[0]}: {error}")
            failed += 1
    if len(runs) > 1:
        print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"SCAN SHIFT FAIL: {error}")
        sys.exit(1)
