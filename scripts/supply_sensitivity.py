#!/usr/bin/env python3
"""Delay of the kit's cells against a static supply drop, from ngspice on the kit's own transistor models."""

import argparse
import concurrent.futures
import gzip
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GENERATOR = "scripts/supply_sensitivity.py"
COMMITTED = ROOT / "flow" / "supply_sensitivity.csv"
POINTS_TCL = ROOT / "scripts" / "supply_points.tcl"

# Supply (V) and temperature (C) of each corner, and the drops in percent of the supply.
# The drop comes off VDD alone. The input and the tied pins swing to the dropped rail, as
# they would from a neighbour on the same grid, so a drop shared with VSS gives the same
# figures.
CORNERS = {"SS": (0.63, 100), "FF": (0.77, 0)}
DROPS = (0, 1, 2, 3)
CLASSES = ("buffer", "inverter", "gate", "flop_clk_q", "flop_setup")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# Liberty files, as flow/asap7.mk lists them
LIBERTY_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}

# Cells
# Combinational cells: class, input, output, tied inputs and the driver whose output
# transition carries the drop into the input slew: the cell itself, the clock buffers or
# the data-path cells.
COMBINATIONAL = {
    "BUFx4_ASAP7_75t_L": ("buffer", "A", "Y", {}, "self"),
    "BUFx8_ASAP7_75t_L": ("buffer", "A", "Y", {}, "self"),
    "BUFx12_ASAP7_75t_L": ("buffer", "A", "Y", {}, "self"),
    "BUFx12_ASAP7_75t_SL": ("buffer", "A", "Y", {}, "self"),
    "BUFx2_ASAP7_75t_R": ("buffer", "A", "Y", {}, "self"),
    "INVx2_ASAP7_75t_L": ("inverter", "A", "Y", {}, "self"),
    "INVx1_ASAP7_75t_R": ("inverter", "A", "Y", {}, "self"),
    "NAND2x1_ASAP7_75t_L": ("gate", "A", "Y", {"B": 1}, "self"),
    "NAND2x1_ASAP7_75t_R": ("gate", "A", "Y", {"B": 1}, "self"),
    "AOI21x1_ASAP7_75t_L": ("gate", "A1", "Y", {"A2": 1, "B": 0}, "self"),
    "AOI21x1_ASAP7_75t_R": ("gate", "A1", "Y", {"A2": 1, "B": 0}, "self"),
    "ICGx4_ASAP7_75t_R": ("gate", "CLK", "GCLK", {"ENA": 1, "SE": 0}, "clock"),
}
CLOCK_BUFFERS = ("BUFx4_ASAP7_75t_L", "BUFx8_ASAP7_75t_L", "BUFx12_ASAP7_75t_L", "BUFx12_ASAP7_75t_SL")
# Flops: tied inputs. The clock comes from the clock buffers and D from the data path.
FLOPS = {
    "DFFHQNx1_ASAP7_75t_L": {},
    "SDFHx1_ASAP7_75t_L": {"SE": 0, "SI": 0},
}
# A cell without an instance in the routed design takes the operating point of its stand-in.
STAND_INS = {
    "BUFx4_ASAP7_75t_L": "BUFx8_ASAP7_75t_L",
    "BUFx12_ASAP7_75t_SL": "BUFx12_ASAP7_75t_L",
    "NAND2x1_ASAP7_75t_L": "NAND2x1_ASAP7_75t_R",
    "AOI21x1_ASAP7_75t_L": "AOI21x1_ASAP7_75t_R",
    "INVx2_ASAP7_75t_L": "INVx1_ASAP7_75t_R",
    "DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L",
}

# Simulation
# Every run powers up from zero (uic), because the operating point of the PEX netlists
# often does not converge, and the inputs settle before the first edge. Gear integration
# runs first, because the trapezoidal rule rings and stalls on some runs. A run that
# stalls anyway is repeated with a slightly shorter step, then with the trapezoidal rule.
# The three agree within 0.01 ps.
INTEGRATION = (("method=gear", 1.0), ("method=gear", 0.9), ("method=trap", 1.0))
COMBINATIONAL_STEP_PS = 0.5
FLOP_STEP_PS = 1.0
POWER_UP_PS = 20.0
SETTLED_PS = 100.0
WINDOW_PS = 250.0
FLOP_PERIOD_PS = 300.0
FLOP_WINDOW_PS = 250.0
SETTLED_SETUP_PS = 100.0
# Setup is taken at a 5% clock-to-QN pushout, which puts the rising-D setup of both flops
# within a few percent of the kit's Liberty at the same slews.
PUSHOUT = 1.05
PUSHOUT_TOLERANCE_PS = 0.002
SETUP_RESOLUTION_PS = 0.01
# A delay further from Liberty than 15% and 5% of the input slew is taken as a broken run.
LIBERTY_TOLERANCE_PCT = 15.0
LIBERTY_TOLERANCE_SLEW = 0.05
LIBERTY_SETUP_TOLERANCE_PS = 15.0
# The setup ratio of the class comes from arcs with at least this much setup at full supply.
# Every other setup arc must still be covered by that ratio.
SETUP_RATIO_FLOOR_PS = 2.0
SETUP_NOISE_PS = 0.02
RATIO_LIMIT = 1.5
SIMULATION_TIMEOUT_S = 120


class Failure(Exception):
    pass


def vt_of(cell):
    return cell.rsplit("_", 1)[1]


# Kit
def kit_paths(pdk_root):
    kit = Path(pdk_root) / "asap7"
    paths = {
        "osdi": kit / "models" / "osdi" / "bsimcmg.osdi",
        "SS": kit / "models" / "ngspice" / "7nm_SS.pm",
        "FF": kit / "models" / "ngspice" / "7nm_FF.pm",
    }
    for tag in VT_NAMES:
        paths[tag] = kit / "netlist" / f"asap7sc7p5t_28_{tag}.sp"
    missing = [str(path) for path in paths.values() if not path.is_file()]
    if missing:
        raise Failure(f"missing in the kit: {', '.join(missing)}")
    return paths


def subcircuits(netlist, cells):
    """Run-time copies of the cells and their parasitic subcircuits, in ngspice syntax."""
    text = netlist.read_text()
    blocks = {match.group(1): match.group(0)
              for match in re.finditer(r"^\.subckt\s+(\S+).*?^\.ends", text, re.M | re.S)}
    copies = {}
    for cell in cells:
        if cell not in blocks:
            raise Failure(f"{cell} is not in {netlist}")
        names = [name for name in blocks if name.startswith(f"PM_{cell}%")] + [cell]
        lines = []
        for name in names:
            for line in re.sub(r"\n\+", " ", blocks[name]).split("\n"):
                # Calibre's $X, $w and $layer annotations are comments to HSPICE only.
                line = re.sub(r"\s\$.*", "", line).rstrip()
                if not line or line.startswith("*"):
                    continue
                # The OSDI BSIM-CMG takes the N prefix and has no W parameter.
                if line[0] in "Mm":
                    line = "N" + re.sub(r"\sW=\S+", "", line[1:])
                lines.append(line)
            lines.append("")
        ports = blocks[cell].split("\n", 1)[0].split()[2:]
        copies[cell] = ("\n".join(lines), ports)
    return copies


# Liberty
def block_at(text, start):
    """The text of the brace group whose opening brace follows start."""
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:position]
    raise Failure("unbalanced braces in Liberty")


def groups(text, kind):
    """(argument, body) of each direct group of a kind, e.g. pin or timing."""
    found = []
    position = 0
    depth = 0
    pattern = re.compile(r"[{}]|\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    while True:
        match = pattern.search(text, position)
        if not match:
            return found
        if match.group(0) == "{":
            depth += 1
        elif match.group(0) == "}":
            depth -= 1
        elif depth == 0:
            body = block_at(text, match.start())
            found.append((match.group(1).strip().strip('"'), body))
            position = match.end() + len(body) + 1
            continue
        position = match.end()


def attribute(text, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";\n]*)\"?\s*;", text)
    return match.group(1).strip() if match else None


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def table(body, templates):
    index_1 = numbers(re.search(r"index_1\s*\(([^)]*)\)", body).group(1))
    index_2 = numbers(re.search(r"index_2\s*\(([^)]*)\)", body).group(1))
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))
    if len(values) != len(index_1) * len(index_2):
        raise Failure("unparsed Liberty table")
    return {"variables": templates, "index_1": index_1, "index_2": index_2,
            "values": [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]}


def interpolate(grid, value, name, extrapolate=False):
    if not grid[0] <= value <= grid[-1] and not extrapolate:
        raise Failure(f"{name} {value:g} lies outside the Liberty table ({grid[0]:g} to {grid[-1]:g})")
    for high in range(1, len(grid) - 1):
        if value <= grid[high]:
            break
    else:
        high = len(grid) - 1
    return high - 1, (value - grid[high - 1]) / (grid[high] - grid[high - 1])


def lookup(entry, values):
    """Bilinear Liberty lookup, with values given by template variable. Like STA, it
    extrapolates from the edge of the table."""
    first, second = entry["variables"]
    row, row_fraction = interpolate(entry["index_1"], values[first], first, extrapolate=True)
    column, column_fraction = interpolate(entry["index_2"], values[second], second, extrapolate=True)
    grid = entry["values"]
    low = grid[row][column] + column_fraction * (grid[row][column + 1] - grid[row][column])
    high = grid[row + 1][column] + column_fraction * (grid[row + 1][column + 1] - grid[row + 1][column])
    return low + row_fraction * (high - low)


class Liberty:
    def __init__(self, folder):
        self.folder = Path(folder)
        self.texts = {}
        self.cells = {}
        self.lock = threading.Lock()

    def text(self, corner, tag, group):
        key = (corner, tag, group)
        if key not in self.texts:
            stem = self.folder / f"asap7sc7p5t_{group}_{VT_NAMES[tag]}_{corner}_nldm_{LIBERTY_GROUPS[group]}.lib"
            if stem.is_file():
                self.texts[key] = stem.read_text()
            elif Path(f"{stem}.gz").is_file():
                self.texts[key] = gzip.open(f"{stem}.gz", "rt").read()
            else:
                raise Failure(f"no Liberty {stem}(.gz)")
        return self.texts[key]

    def cell(self, corner, cell):
        """Templates, driver waveforms and the cell's group from the Liberty file that holds it."""
        with self.lock:
            return self.parse_cell(corner, cell)

    def parse_cell(self, corner, cell):
        key = (corner, cell)
        if key in self.cells:
            return self.cells[key]
        for group in LIBERTY_GROUPS:
            text = self.text(corner, vt_of(cell), group)
            match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text)
            if not match:
                continue
            header = text[:re.search(r"\bcell\s*\(", text).start()]
            templates = {}
            for name, body in groups(block_at(header + "}", 0), "lu_table_template"):
                templates[name] = (attribute(body, "variable_1"), attribute(body, "variable_2"))
            waveforms = {}
            for _, body in groups(block_at(header + "}", 0), "normalized_driver_waveform"):
                entry = table(body, ("input_net_transition", "normalized_voltage"))
                waveforms[attribute(body, "driver_waveform_name") or ""] = entry
            self.cells[key] = (templates, waveforms, block_at(text, match.start()))
            return self.cells[key]
        raise Failure(f"{cell} is in no {corner} Liberty file")

    def arcs(self, corner, cell, pin, related, timing_types):
        """Tables of the timing group of pin from related, preferring one without a condition."""
        templates, _, body = self.cell(corner, cell)
        pins = dict(groups(body, "pin"))
        if pin not in pins:
            raise Failure(f"{cell} has no Liberty pin {pin}")
        candidates = []
        for _, timing in groups(pins[pin], "timing"):
            if attribute(timing, "related_pin") == related and attribute(timing, "timing_type") in timing_types:
                candidates.append(timing)
        tables = {}
        sense = None
        for timing in sorted(candidates, key=lambda timing: attribute(timing, "when") is not None):
            for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                         "rise_constraint", "fall_constraint"):
                found = groups(timing, kind)
                if found and kind not in tables:
                    if found[0][0] not in templates:
                        raise Failure(f"{cell}: unknown Liberty template {found[0][0]}")
                    tables[kind] = table(found[0][1], templates[found[0][0]])
            sense = sense or attribute(timing, "timing_sense")
        if not tables:
            raise Failure(f"{cell} has no Liberty arc {related} to {pin}")
        return tables, sense

    def driver(self, corner, cell, pin):
        """Normalized driver waveforms (voltage fraction, time at each slew) of an input pin,
        by edge."""
        _, waveforms, body = self.cell(corner, cell)
        pins = dict(groups(body, "pin"))
        found = {}
        for edge in ("rise", "fall"):
            name = attribute(pins[pin], f"driver_waveform_{edge}") or ""
            if name not in waveforms:
                raise Failure(f"{cell}/{pin}: no driver waveform {name!r}")
            found[edge] = waveforms[name]
        return found


# Stimulus
def ramp(waveform, slew, start, low, high):
    """PWL points of one transition from low to high, starting at start (ps)."""
    row, fraction = interpolate(waveform["index_1"], slew, "input slew")
    times = [a + fraction * (b - a) for a, b in zip(waveform["values"][row], waveform["values"][row + 1])]
    return [(start + t, low + v * (high - low)) for t, v in zip(times, waveform["index_2"])]


def half_time(waveform, slew):
    points = ramp(waveform, slew, 0.0, 0.0, 1.0)
    for (t0, v0), (t1, v1) in zip(points, points[1:]):
        if v0 <= 0.5 <= v1:
            return t0 + (0.5 - v0) / (v1 - v0) * (t1 - t0)
    raise Failure("driver waveform never crosses half supply")


def pwl(initial, transitions):
    points = [(0.0, 0.0), (POWER_UP_PS, initial)]
    for transition in transitions:
        points.extend(transition)
    text = " ".join(f"{t:.4f}p {v:.6f}" for t, v in points)
    return f"pwl({text})"


# ngspice
class Simulator:
    def __init__(self, paths, folder, copies):
        self.paths = paths
        self.folder = folder
        self.copies = copies
        shutil.rmtree(folder / "decks", ignore_errors=True)
        (folder / "decks").mkdir(parents=True)
        (folder / "cells").mkdir(parents=True, exist_ok=True)
        for cell, (text, _) in copies.items():
            (folder / "cells" / f"{cell}.sp").write_text(f"* {cell}, ngspice copy\n{text}")
        self.runs = 0
        self.retries = []
        self.lock = threading.Lock()
        self.stopped = False

    def run(self, name, cell, corner, supply, sources, connections, load, stop, step, measures):
        """One transient, which returns its measures (ps, or V for level_) and the labels that
        did not resolve."""
        _, temperature = CORNERS[corner]
        _, ports = self.copies[cell]
        nodes = " ".join(connections[port] for port in ports)
        deck = self.folder / "decks" / f"{name}.sp"
        log = deck.with_suffix(".log")
        failures = []
        for integration, step_scale in INTEGRATION:
            if self.stopped:
                raise Failure("stopped")
            lines = [f"* {name}",
                     f'.include "{self.paths[corner]}"',
                     f'.include "{self.folder / "cells" / cell}.sp"',
                     f".option reltol=1e-4 klu {integration}",
                     f".temp {temperature}",
                     f"vdd vdd 0 {pwl(supply, [])}",
                     "vss vss 0 0"]
            for node, value in sources.items():
                lines.append(f"v_{node} {node} 0 {value}")
            lines.append(f"xcell {nodes} {cell}")
            lines.append(f"cload {connections['load']} 0 {load:.5f}f")
            lines.append(f".tran {step * step_scale:g}p {stop:.1f}p 0 {step * step_scale:g}p uic")
            lines.append(".control")
            lines.append("set num_threads=1")
            lines.append(f"pre_osdi {self.paths['osdi']}")
            lines.append("run")
            for label, text in measures.items():
                lines.append(f"meas tran {label} {text}")
            for label in measures:
                lines.append(f"print {label}")
            lines.append(".endc")
            lines.append(".end")
            deck.write_text("\n".join(lines) + "\n")
            with self.lock:
                self.runs += 1
            try:
                result = subprocess.run(["ngspice", "-b", "-n", str(deck)], cwd=self.folder, capture_output=True,
                                        text=True, timeout=SIMULATION_TIMEOUT_S)
            except subprocess.TimeoutExpired:
                failures.append(f"{integration} at {step * step_scale:g} ps: ran past {SIMULATION_TIMEOUT_S} s")
                continue
            log.write_text(result.stdout + result.stderr)
            if result.returncode != 0:
                reason = re.search(r"Timestep too small.*|Error.*", result.stdout + result.stderr)
                failures.append(f"{integration} at {step * step_scale:g} ps: exit {result.returncode}, "
                                f"{reason.group(0) if reason else 'see log'}")
                continue
            if failures:
                with self.lock:
                    self.retries.append(f"{name} ({'; '.join(failures)})")
            values = {}
            for line in result.stdout.splitlines():
                match = re.match(r"^(\w+)\s+=\s+([-+0-9.eE]+)\s*$", line)
                if match and match.group(1) in measures:
                    value = float(match.group(2))
                    values[match.group(1)] = value if match.group(1).startswith("level") else value * 1e12
            return values, [label for label in measures if label not in values]
        raise Failure(f"ngspice failed on {deck}: {'; '.join(failures)}")


# Characterization
def combinational(simulator, liberty, cell, corner, drop, slew, load, tag):
    _, input_pin, output_pin, tied, _ = COMBINATIONAL[cell]
    nominal, _ = CORNERS[corner]
    supply = nominal * (1 - drop / 100)
    waveform = liberty.driver(corner, cell, input_pin)
    _, sense = liberty.arcs(corner, cell, output_pin, input_pin, ("combinational", "combinational_rise",
                                                                  "combinational_fall", None))
    inverting = sense == "negative_unate"
    first = SETTLED_PS
    second = first + WINDOW_PS + 1.5 * slew
    stop = second + WINDOW_PS + 1.5 * slew
    transitions = [ramp(waveform["rise"], slew, first, 0.0, supply), ramp(waveform["fall"], slew, second, supply, 0.0)]
    sources = {"in": pwl(0.0, transitions)}
    connections = {"VSS": "vss", "VDD": "vdd", input_pin: "in", output_pin: "out", "load": "out"}
    for pin, level in tied.items():
        connections[pin] = "vdd" if level else "vss"

    # Crossings count from the first edge on, past the power-up.
    half, low, high = (f"{fraction * supply:.6f}" for fraction in (0.5, 0.1, 0.9))
    after = f"td={first - 10:.1f}p"
    output_first, output_second = ("fall", "rise") if inverting else ("rise", "fall")
    measures = {
        f"delay_{output_first}": f"trig v(in) val={half} {after} rise=1 targ v(out) val={half} {after} {output_first}=1",
        f"delay_{output_second}": f"trig v(in) val={half} {after} fall=1 targ v(out) val={half} {after} {output_second}=1",
        "transition_rise": f"trig v(out) val={low} {after} rise=1 targ v(out) val={high} {after} rise=1",
        "transition_fall": f"trig v(out) val={high} {after} fall=1 targ v(out) val={low} {after} fall=1",
    }
    name = f"{corner}_{cell}_{drop}pct_{tag}"
    values, missing = simulator.run(name, cell, corner, supply, sources, connections, load, stop,
                                    COMBINATIONAL_STEP_PS, measures)
    if missing:
        raise Failure(f"{name}: measure {', '.join(missing)} did not resolve, see decks/{name}.log")
    return values


def flop_deck(simulator, liberty, cell, corner, drop, clock_slew, data_slew, load, data_rises, setup, name):
    """Clock edges A and B. A stores the old D, and D moves setup ps before B's half-supply point."""
    nominal, _ = CORNERS[corner]
    supply = nominal * (1 - drop / 100)
    clock_wave = liberty.driver(corner, cell, "CLK")
    data_wave = liberty.driver(corner, cell, "D")
    period = FLOP_PERIOD_PS
    edge_a = SETTLED_PS
    edge_b = edge_a + period
    clock = [ramp(clock_wave["rise"], clock_slew, edge_a, 0.0, supply),
             ramp(clock_wave["fall"], clock_slew, edge_a + period / 2, supply, 0.0),
             ramp(clock_wave["rise"], clock_slew, edge_b, 0.0, supply)]
    data_edge = data_wave["rise" if data_rises else "fall"]
    clock_half = edge_b + half_time(clock_wave["rise"], clock_slew)
    start = clock_half - setup - half_time(data_edge, data_slew)
    if start <= edge_a + period / 4:
        raise Failure(f"{name}: D would move inside edge A's hold window")
    old, new = (0.0, supply) if data_rises else (supply, 0.0)
    sources = {"clk": pwl(0.0, clock), "d": pwl(old, [ramp(data_edge, data_slew, start, old, new)])}
    connections = {"VSS": "vss", "VDD": "vdd", "CLK": "clk", "D": "d", "QN": "qn", "load": "qn"}
    for pin, level in FLOPS[cell].items():
        connections[pin] = "vdd" if level else "vss"

    # Measures count from between the edges, so edge A's own output is left out.
    output = "fall" if data_rises else "rise"
    half, low, high = (f"{fraction * supply:.6f}" for fraction in (0.5, 0.1, 0.9))
    after = f"td={edge_a + 0.75 * period:.1f}p"
    stop = edge_b + FLOP_WINDOW_PS
    first, last = (low, high) if output == "rise" else (high, low)
    measures = {
        "delay": f"trig v(clk) val={half} {after} rise=1 targ v(qn) val={half} {after} {output}=1",
        "transition": f"trig v(qn) val={first} {after} {output}=1 targ v(qn) val={last} {after} {output}=1",
        "level_end": f"find v(qn) at={stop - 1:.1f}p",
    }
    values, missing = simulator.run(name, cell, corner, supply, sources, connections, load, stop, FLOP_STEP_PS,
                                    measures)
    if "level_end" in missing:
        raise Failure(f"{name}: QN at the end of the run did not resolve, see decks/{name}.log")
    settled = values["level_end"] < 0.1 * supply if output == "fall" else values["level_end"] > 0.9 * supply
    if "delay" in missing or "transition" in missing or not settled:
        return None
    return values


def flop(simulator, liberty, cell, corner, drop, clock_slew, data_slew, load, data_rises, guess):
    """Clock-to-QN with D long settled, and the setup time at the clock-to-QN pushout. The
    search starts from a guess: the Liberty setup without drop, the simulated one with."""
    edge = "rise" if data_rises else "fall"
    stem = f"{corner}_{cell}_{drop}pct_D{edge}"
    runs = [0]

    def delay_at(setup):
        runs[0] += 1
        values = flop_deck(simulator, liberty, cell, corner, drop, clock_slew, data_slew, load,
                           data_rises, setup, f"{stem}_{runs[0]:02d}")
        return None if values is None else values["delay"]

    reference = flop_deck(simulator, liberty, cell, corner, drop, clock_slew, data_slew, load,
                          data_rises, SETTLED_SETUP_PS, f"{stem}_settled")
    if reference is None:
        raise Failure(f"{stem}: QN did not follow a D set up {SETTLED_SETUP_PS:.0f} ps ahead, "
                      f"see decks/{stem}_settled.log")
    limit = PUSHOUT * reference["delay"]

    # Bracket, stepping down from the guess while D is captured in time, or up until it is
    passes = lambda delay: delay is not None and delay <= limit
    passing, passing_delay = SETTLED_SETUP_PS, reference["delay"]
    step = 1.0
    probe = min(guess, SETTLED_SETUP_PS - 1)
    delay = delay_at(probe)
    if passes(delay):
        passing, passing_delay = probe, delay
        while True:
            probe = passing - step
            if probe < -SETTLED_SETUP_PS:
                raise Failure(f"{stem}: QN followed a D that moved {-probe:.0f} ps after the clock")
            delay = delay_at(probe)
            if not passes(delay):
                failing, failing_delay = probe, delay
                break
            passing, passing_delay = probe, delay
            step *= 2
    else:
        failing, failing_delay = probe, delay
        while failing + step < passing:
            probe = failing + step
            delay = delay_at(probe)
            if passes(delay):
                passing, passing_delay = probe, delay
                break
            failing, failing_delay = probe, delay
            step *= 2

    # False position (Illinois) once the failing end captured, bisection before
    side = 0
    setup = None
    while passing - failing > SETUP_RESOLUTION_PS:
        if runs[0] > 40:
            raise Failure(f"{stem}: setup search did not converge")
        if failing_delay is None:
            probe = (passing + failing) / 2
        else:
            weight_fail = (failing_delay - limit) * (0.5 if side < -1 else 1.0)
            weight_pass = (limit - passing_delay) * (0.5 if side > 1 else 1.0)
            probe = failing + (passing - failing) * weight_fail / (weight_fail + weight_pass)
            probe = min(max(probe, failing + SETUP_RESOLUTION_PS / 4), passing - SETUP_RESOLUTION_PS / 4)
        delay = delay_at(probe)
        if passes(delay):
            passing, passing_delay = probe, delay
            side = min(side, 0) - 1
        else:
            failing, failing_delay = probe, delay
            side = max(side, 0) + 1
        if delay is not None and abs(delay - limit) < PUSHOUT_TOLERANCE_PS:
            setup = probe
            break
    setup = passing if setup is None else setup
    return {"clk_q": reference["delay"], "transition": reference["transition"], "setup": setup}


# Operating points
def extract_points(folder, cells, corners):
    if not shutil.which("sta"):
        raise Failure("sta is not on PATH")
    entries = [f"{cell}:{COMBINATIONAL[cell][1]}:{COMBINATIONAL[cell][2]}" for cell in COMBINATIONAL]
    entries += [f"{cell}:CLK:QN:D" for cell in FLOPS]
    processes = {}
    for corner in corners:
        environment = dict(os.environ, FLAT_CORNER=corner, FLAT_OUT=str(folder / "sta"),
                           SUPPLY_CELLS=" ".join(entries), SUPPLY_POINTS=str(folder / f"points_{corner}.tsv"))
        log = open(folder / f"points_{corner}.log", "w")
        processes[corner] = (subprocess.Popen(["sta", "-no_splash", "-no_init", "-threads", "1", "-exit",
                                               str(POINTS_TCL)], cwd=ROOT, env=environment, stdout=log,
                                              stderr=subprocess.STDOUT), log)
    failed = []
    for corner, (process, log) in processes.items():
        if process.wait() != 0:
            failed.append(corner)
        log.close()
    if failed:
        tails = "".join((folder / f"points_{corner}.log").read_text().splitlines(True)[-5:] for corner in failed)
        raise Failure(f"operating points at {', '.join(failed)} not extracted:\n{tails}")


def read_points(folder, corner):
    path = folder / f"points_{corner}.tsv"
    if not path.is_file():
        raise Failure(f"no operating points {path}")
    points = {}
    sources = []
    for line in path.read_text().splitlines():
        if line.startswith("# Operating points"):
            sources.append(line[2:])
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            raise Failure(f"unparsed line in {path}: {line}")
        cell, count, slew, data_slew, load = fields
        points[cell] = {"instances": int(count), "slew": None if slew == "-" else float(slew),
                        "data_slew": None if data_slew == "-" else float(data_slew),
                        "load": None if load == "-" else float(load), "from": cell}
    for cell in list(COMBINATIONAL) + list(FLOPS):
        if cell not in points:
            raise Failure(f"{path} has no row for {cell}")
    for cell, point in points.items():
        if point["instances"]:
            continue
        stand_in = STAND_INS.get(cell)
        if stand_in is None or not points.get(stand_in, {}).get("instances"):
            raise Failure(f"{cell} has no instance in the routed design and no stand-in with one")
        points[cell] = dict(points[stand_in], instances=0, **{"from": stand_in})
    for cell in list(COMBINATIONAL) + list(FLOPS):
        point = points[cell]
        if point["slew"] is None or point["load"] is None or (cell in FLOPS and point["data_slew"] is None):
            raise Failure(f"{path}: incomplete operating point for {cell}")
        slews = [point["slew"]] + ([point["data_slew"]] if cell in FLOPS else [])
        if not all(0 < slew <= 320 for slew in slews) or not 0 < point["load"] <= 200:
            raise Failure(f"{path}: operating point of {cell} outside 320 ps and 200 fF")
    return points, sources


# Tables
def class_table(rows):
    """Worst ratio of each class at each drop. Setup never counts as shrinking, so the
    flop_setup row is at least 1."""
    worst = {(corner, klass): {drop: 0.0 for drop in DROPS} for corner in CORNERS for klass in CLASSES}
    for row in rows:
        if row["ratio"] is not None:
            ratios = worst[(row["corner"], row["class"])]
            ratios[row["drop_pct"]] = max(ratios[row["drop_pct"]], row["ratio"])
    for corner in CORNERS:
        ratios = worst[(corner, "flop_setup")]
        for drop in DROPS:
            ratios[drop] = max(ratios[drop], 1.0)
    return worst


def table_text(worst, sources):
    lines = [f"# Written by {GENERATOR} (make sensitivity): worst delay ratio of each class against static supply drop",
             "# Drop in percent of the corner's supply, applied to VDD with the input swinging to the dropped rail"]
    lines += ["# " + re.sub(r"[^ ]*?(build/signoff/)", r"\1", source) for source in sources]
    lines.append("corner,class," + ",".join(f"ratio_{drop}pct" for drop in DROPS))
    for corner in CORNERS:
        for klass in CLASSES:
            ratios = worst[(corner, klass)]
            lines.append(f"{corner},{klass}," + ",".join(f"{ratios[drop]:.4f}" for drop in DROPS))
    return "\n".join(lines) + "\n"


def parse_table(path):
    if not path.is_file():
        raise Failure(f"no table {path}")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith(f"# Written by {GENERATOR}"):
        raise Failure(f"{path} does not begin with the line naming {GENERATOR}")
    header = None
    rows = {}
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split(",")
        if header is None:
            header = fields
            continue
        if len(fields) != len(header):
            raise Failure(f"unparsed line in {path}: {line}")
        try:
            rows[(fields[0], fields[1])] = [float(value) for value in fields[2:]]
        except ValueError:
            raise Failure(f"unparsed line in {path}: {line}")
    return header, rows


def check(generated, committed):
    generated_header, generated_rows = parse_table(generated)
    committed_header, committed_rows = parse_table(committed)
    problems = []
    if generated_header != committed_header:
        problems.append(f"columns {','.join(committed_header or [])} against {','.join(generated_header or [])}")
    for key in sorted(set(generated_rows) | set(committed_rows)):
        if key not in committed_rows or key not in generated_rows:
            problems.append(f"{' '.join(key)} is in one table only")
            continue
        for column, old, new in zip(generated_header[2:], committed_rows[key], generated_rows[key]):
            if abs(old - new) > 1.5e-4:
                problems.append(f"{' '.join(key)} {column}: committed {old:.4f}, regenerated {new:.4f}")
    expected = {(corner, klass) for corner in CORNERS for klass in CLASSES}
    if set(generated_rows) != expected:
        problems.append(f"{generated} does not hold exactly one row per corner and class")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.environ.get("SENSITIVITY_BUILD", "build/sensitivity"),
                        help="folder for decks, copies and results")
    parser.add_argument("--points", help="read points_SS.tsv and points_FF.tsv from this folder instead of "
                                         "extracting them from the routed design")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lib", "NLDM"))
    parser.add_argument("--jobs", type=int, default=4, help="parallel ngspice runs, at most 4")
    parser.add_argument("--check", action="store_true", help="compare the generated table with the committed one")
    parser.add_argument("--generated", help="generated table for --check (default BUILD/supply_sensitivity.csv)")
    parser.add_argument("--committed", default=str(COMMITTED), help="committed table for --check")
    arguments = parser.parse_args()
    folder = Path(arguments.build)
    if not folder.is_absolute():
        folder = ROOT / folder

    try:
        if arguments.check:
            generated = Path(arguments.generated) if arguments.generated else folder / "supply_sensitivity.csv"
            problems = check(generated, Path(arguments.committed))
            if problems:
                print(f"SUPPLY SENSITIVITY STALE: {arguments.committed} differs from {generated}")
                for problem in problems:
                    print(f"  {problem}")
                return 1
            print("SUPPLY SENSITIVITY CURRENT")
            return 0
        return characterize(arguments, folder)
    except Failure as failure:
        print(f"SUPPLY SENSITIVITY FAILED: {failure}", file=sys.stderr)
        return 2


def characterize(arguments, folder):
    started = time.time()
    if not 1 <= arguments.jobs <= 4:
        raise Failure("--jobs must be 1 to 4")
    if not shutil.which("ngspice"):
        raise Failure("ngspice is not on PATH")
    paths = kit_paths(arguments.pdk_root)
    folder.mkdir(parents=True, exist_ok=True)
    liberty = Liberty(arguments.liberty)

    # Operating points
    if arguments.points:
        points_folder = Path(arguments.points)
    else:
        points_folder = folder
        extract_points(folder, list(COMBINATIONAL) + list(FLOPS), CORNERS)
    points = {}
    sources = []
    for corner in CORNERS:
        points[corner], corner_sources = read_points(points_folder, corner)
        sources += corner_sources

    # Run-time netlist copies
    copies = {}
    for tag in VT_NAMES:
        cells = [cell for cell in list(COMBINATIONAL) + list(FLOPS) if vt_of(cell) == tag]
        if cells:
            copies.update(subcircuits(paths[tag], cells))
    simulator = Simulator(paths, folder, copies)
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs)

    # The first failure stops the rest.
    def run_all(jobs):
        futures = {key: pool.submit(*job) for key, job in jobs.items()}
        concurrent.futures.wait(futures.values(), return_when=concurrent.futures.FIRST_EXCEPTION)
        for future in futures.values():
            if future.done() and future.exception():
                simulator.stopped = True
                pool.shutdown(cancel_futures=True)
                raise future.exception()
        return {key: future.result() for key, future in futures.items()}

    # Combinational cells at the routed input slew, and the flops without drop
    jobs = {}
    for corner in CORNERS:
        for cell in FLOPS:
            point = points[corner][cell]
            setup_tables, _ = liberty.arcs(corner, cell, "D", "CLK", ("setup_rising",))
            for data_rises in (True, False):
                guess = lookup(setup_tables["rise_constraint" if data_rises else "fall_constraint"],
                               {"constrained_pin_transition": point["data_slew"],
                                "related_pin_transition": point["slew"]})
                jobs[("flop", corner, cell, data_rises, 0)] = (flop, simulator, liberty, cell, corner, 0,
                                                               point["slew"], point["data_slew"], point["load"],
                                                               data_rises, guess)
    for corner in CORNERS:
        for cell in COMBINATIONAL:
            for drop in DROPS:
                jobs[("comb", corner, cell, drop)] = (combinational, simulator, liberty, cell, corner, drop,
                                                      points[corner][cell]["slew"], points[corner][cell]["load"],
                                                      "fixed")
    first = run_all(jobs)
    fixed = {key[1:]: values for key, values in first.items() if key[0] == "comb"}

    # Slew growth of each driver, worst of rise and fall
    growth = {}
    for (corner, cell, drop), values in fixed.items():
        nominal = fixed[(corner, cell, 0)]
        growth[(corner, cell, drop)] = max(values[f"transition_{edge}"] / nominal[f"transition_{edge}"]
                                           for edge in ("rise", "fall"))
    for corner in CORNERS:
        for drop in DROPS:
            growth[(corner, "clock", drop)] = max(growth[(corner, cell, drop)] for cell in CLOCK_BUFFERS)
            growth[(corner, "data", drop)] = max(growth[(corner, cell, drop)] for cell, entry in COMBINATIONAL.items()
                                                 if entry[4] == "self")

    def driver_growth(corner, cell, drop, driver):
        return growth[(corner, cell if driver == "self" else driver, drop)]

    # Every cell again, with the input slew grown by its driver's
    jobs = {}
    for corner in CORNERS:
        for cell in FLOPS:
            point = points[corner][cell]
            for data_rises in (True, False):
                for drop in DROPS[1:]:
                    jobs[("flop", corner, cell, data_rises, drop)] = (
                        flop, simulator, liberty, cell, corner, drop, point["slew"] * growth[(corner, "clock", drop)],
                        point["data_slew"] * growth[(corner, "data", drop)], point["load"], data_rises,
                        first[("flop", corner, cell, data_rises, 0)]["setup"])
    for corner in CORNERS:
        for cell in COMBINATIONAL:
            for drop in DROPS[1:]:
                scale = driver_growth(corner, cell, drop, COMBINATIONAL[cell][4])
                jobs[("comb", corner, cell, drop)] = (combinational, simulator, liberty, cell, corner, drop,
                                                      points[corner][cell]["slew"] * scale,
                                                      points[corner][cell]["load"], "carried")
    carried = run_all(jobs)
    carried.update({key: values for key, values in first.items() if key[0] == "flop"})
    pool.shutdown()

    # Rows
    rows = []
    for corner in CORNERS:
        nominal, _ = CORNERS[corner]
        for cell in COMBINATIONAL:
            kind, input_pin, output_pin, _, driver = COMBINATIONAL[cell]
            tables, _ = liberty.arcs(corner, cell, output_pin, input_pin,
                                     ("combinational", "combinational_rise", "combinational_fall", None))
            point = points[corner][cell]
            for edge in ("rise", "fall"):
                base = fixed[(corner, cell, 0)][f"delay_{edge}"]
                library = lookup(tables[f"cell_{edge}"], {"input_net_transition": point["slew"],
                                                          "total_output_net_capacitance": point["load"]})
                for drop in DROPS:
                    values = carried[("comb", corner, cell, drop)] if drop else fixed[(corner, cell, 0)]
                    scale = driver_growth(corner, cell, drop, driver) if drop else 1.0
                    rows.append({"corner": corner, "cell": cell, "class": kind,
                                 "arc": f"{input_pin}->{output_pin} {edge}", "drop_pct": drop,
                                 "supply_v": nominal * (1 - drop / 100), "input_slew_ps": point["slew"] * scale,
                                 "data_slew_ps": None, "load_ff": point["load"], "delay_ps": values[f"delay_{edge}"],
                                 "ratio": values[f"delay_{edge}"] / base,
                                 "ratio_fixed_slew": fixed[(corner, cell, drop)][f"delay_{edge}"] / base,
                                 "liberty_ps": library if drop == 0 else None, "from": point["from"]})
        for cell in FLOPS:
            point = points[corner][cell]
            clock_tables, _ = liberty.arcs(corner, cell, "QN", "CLK", ("rising_edge",))
            setup_tables, _ = liberty.arcs(corner, cell, "D", "CLK", ("setup_rising",))
            for data_rises in (True, False):
                edge = "fall" if data_rises else "rise"
                data_edge = "rise" if data_rises else "fall"
                results = {drop: carried[("flop", corner, cell, data_rises, drop)] for drop in DROPS}
                base = results[0]
                clock_library = lookup(clock_tables[f"cell_{edge}"], {"input_net_transition": point["slew"],
                                                                       "total_output_net_capacitance": point["load"]})
                setup_library = lookup(setup_tables[f"{data_edge}_constraint"],
                                       {"constrained_pin_transition": point["data_slew"],
                                        "related_pin_transition": point["slew"]})
                for drop in DROPS:
                    values = results[drop]
                    common = {"corner": corner, "cell": cell, "drop_pct": drop,
                              "supply_v": nominal * (1 - drop / 100),
                              "input_slew_ps": point["slew"] * growth[(corner, "clock", drop)],
                              "data_slew_ps": point["data_slew"] * growth[(corner, "data", drop)],
                              "load_ff": point["load"], "ratio_fixed_slew": None, "from": point["from"]}
                    rows.append(dict(common, arc=f"CLK->QN {edge}", delay_ps=values["clk_q"], **{"class": "flop_clk_q"},
                                     ratio=values["clk_q"] / base["clk_q"],
                                     liberty_ps=clock_library if drop == 0 else None))
                    ratio = values["setup"] / base["setup"] if base["setup"] >= SETUP_RATIO_FLOOR_PS else None
                    rows.append(dict(common, arc=f"setup D {data_edge}", delay_ps=values["setup"], ratio=ratio,
                                     **{"class": "flop_setup"},
                                     liberty_ps=setup_library if drop == 0 else None))

    # Results
    worst = class_table(rows)
    with open(folder / "sensitivity.csv", "w") as table:
        columns = ["corner", "cell", "class", "arc", "drop_pct", "supply_v", "input_slew_ps", "data_slew_ps",
                   "load_ff", "delay_ps", "ratio", "ratio_fixed_slew", "liberty_ps", "liberty_diff_ps",
                   "liberty_diff_pct", "point_from"]
        table.write(",".join(columns) + "\n")
        for row in rows:
            library = row["liberty_ps"]
            fields = [row["corner"], row["cell"], row["class"], row["arc"], str(row["drop_pct"]),
                      f"{row['supply_v']:.4f}", f"{row['input_slew_ps']:.2f}",
                      "" if row["data_slew_ps"] is None else f"{row['data_slew_ps']:.2f}", f"{row['load_ff']:.3f}",
                      f"{row['delay_ps']:.3f}", "" if row["ratio"] is None else f"{row['ratio']:.4f}",
                      "" if row["ratio_fixed_slew"] is None else f"{row['ratio_fixed_slew']:.4f}",
                      "" if library is None else f"{library:.3f}",
                      "" if library is None else f"{row['delay_ps'] - library:+.2f}",
                      "" if library is None else f"{100 * (row['delay_ps'] / library - 1):+.1f}", row["from"]]
            table.write(",".join(fields) + "\n")
    problems = validate(rows, worst)
    if problems:
        raise Failure(f"implausible results, see {folder / 'sensitivity.csv'}:\n  " + "\n  ".join(problems))
    (folder / "supply_sensitivity.csv").write_text(table_text(worst, sources))

    # Summary
    print(f"{'corner':6} {'cell':22} {'arc':16} {'ps':>8} {'Liberty':>8} {'diff':>7}   ratio at 1, 2, 3%")
    for row in rows:
        if row["drop_pct"] == 0:
            ratios = [other["ratio"] for other in rows if other["corner"] == row["corner"]
                      and other["cell"] == row["cell"] and other["arc"] == row["arc"] and other["drop_pct"]]
            print(f"{row['corner']:6} {row['cell']:22} {row['arc']:16} {row['delay_ps']:8.2f} "
                  f"{row['liberty_ps']:8.2f} {row['delay_ps'] - row['liberty_ps']:+6.2f}   "
                  + " ".join("-" if ratio is None else f"{ratio:.4f}" for ratio in ratios))
    print(table_text(worst, sources), end="")
    for retry in simulator.retries:
        print(f"rerun with another integration method: {retry}")
    print(f"SUPPLY SENSITIVITY WRITTEN {folder / 'supply_sensitivity.csv'}: {simulator.runs} ngspice runs "
          f"in {time.time() - started:.0f} s")
    return 0


def validate(rows, worst):
    problems = []
    arcs = {}
    for row in rows:
        arcs.setdefault((row["corner"], row["cell"], row["arc"]), {})[row["drop_pct"]] = row
        name = f"{row['corner']} {row['cell']} {row['arc']}"
        library = row["liberty_ps"]
        if row["class"] != "flop_setup" and not 0 < row["delay_ps"] < 1000:
            problems.append(f"{name} at {row['drop_pct']}%: {row['delay_ps']:.2f} ps")
        if library is None:
            continue
        difference = row["delay_ps"] - library
        if row["class"] == "flop_setup":
            if abs(difference) > LIBERTY_SETUP_TOLERANCE_PS:
                problems.append(f"{name}: setup {row['delay_ps']:.2f} ps against {library:.2f} ps in Liberty")
        elif (abs(difference) > LIBERTY_TOLERANCE_PCT / 100 * library
              and abs(difference) > LIBERTY_TOLERANCE_SLEW * row["input_slew_ps"]):
            problems.append(f"{name}: {row['delay_ps']:.2f} ps against {library:.2f} ps in Liberty")

    # Delays must grow with every step of drop. A setup time may move either way, but steadily.
    for (corner, cell, arc), by_drop in arcs.items():
        name = f"{corner} {cell} {arc}"
        if by_drop[0]["class"] == "flop_setup":
            setups = [by_drop[drop]["delay_ps"] for drop in DROPS]
            steps = [later - earlier for earlier, later in zip(setups, setups[1:])]
            if not (all(step > -SETUP_NOISE_PS for step in steps) or all(step < SETUP_NOISE_PS for step in steps)):
                problems.append(f"{name}: setup {', '.join(f'{setup:.3f}' for setup in setups)} ps is not monotonic")
            bound = [setups[0] * worst[(corner, "flop_setup")][drop] for drop in DROPS]
            if any(setup > limit + SETUP_NOISE_PS for setup, limit in zip(setups, bound)):
                problems.append(f"{name}: setup {', '.join(f'{setup:.3f}' for setup in setups)} ps grows past "
                                f"the class ratio")
            continue
        ratios = [by_drop[drop]["ratio"] for drop in DROPS]
        if any(later <= earlier for earlier, later in zip(ratios, ratios[1:])) or ratios[-1] > RATIO_LIMIT:
            problems.append(f"{name}: ratios {', '.join(f'{ratio:.4f}' for ratio in ratios)} "
                            f"do not rise steadily within {RATIO_LIMIT}")
    for corner in CORNERS:
        for klass in CLASSES:
            if not any(ratio for ratio in worst[(corner, klass)].values()):
                problems.append(f"{corner} {klass}: no arc gives a ratio")
    return problems


if __name__ == "__main__":
    sys.exit(main())
