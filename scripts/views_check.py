#!/usr/bin/env python3
"""Hand-off timing models against the abstract that sign-off used, and view read-backs against sign-off."""

import argparse
import json
import math
import os
import re
import sys

# Tolerances
# The model and the abstract are written in two sessions with different constraints, and
# their setup and hold values differ by up to 0.00025 ps, their delays not at all. A 10 fF
# load counted twice moves every output arc's delay by 5 ps or more, so 0.01 ps lies far
# from both.
TIME_TOLERANCE_PS = 0.01
# Pin capacitances come from the same parasitics in both files, printed to 0.0001 fF.
CAP_TOLERANCE_FF = 0.001
# Both writers print indices with five decimals from the same templates.
INDEX_TOLERANCE = 1e-4
# The read-backs print slack to 0.1 ps, and their port budgets count from a register near
# the mean clock arrival that the views' session picks, 0.07 ps off sign-off's in func.
# Models with the port load counted twice put the top's read-back 20.2 ps off.
SLACK_TOLERANCE_PS = 1.0

TABLE_KINDS = {
    "cell_rise": "delay", "cell_fall": "delay",
    "rise_transition": "transition", "fall_transition": "transition",
    "rise_constraint": "constraint", "fall_constraint": "constraint",
}
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0}
CAP_UNITS = {"ff": 1.0, "pf": 1000.0}
LIBRARY_IGNORED = {"comment", "date", "revision"}
PIN_ATTRIBUTES = {"direction", "clock", "capacitance", "max_transition"}
ARC_ATTRIBUTES = ("related_pin", "timing_type", "timing_sense", "when")


class Undecided(Exception):
    reported = False


# Liberty reader

TOKEN = re.compile(r'''
    (?P<space>[ \t\r\f]+) | (?P<newline>\n) | (?P<continued>\\\r?\n) |
    (?P<comment>/\*.*?\*/) | (?P<string>"[^"\n]*") | (?P<punct>[{}():;,]) |
    (?P<word>[A-Za-z0-9_.+\-\[\]!]+)
''', re.X | re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args, line
        self.attributes = {}
        self.complex = {}
        self.groups = []


def tokens(text, path):
    line, position = 1, 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Undecided(f"{path} line {line}: unparsed text {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind in ("word", "string", "punct"):
            yield kind, value.strip('"') if kind == "string" else value, line
        line += value.count("\n")
        position = match.end()
    yield "end", "", line


def read_liberty(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Undecided(f"{path} is missing or empty")
    with open(path) as stream:
        stream_tokens = list(tokens(stream.read(), path))
    position = 0

    def take(*expected):
        nonlocal position
        kind, value, line = stream_tokens[position]
        if expected and kind not in expected and not (kind == "punct" and value in expected):
            raise Undecided(f"{path} line {line}: expected {' or '.join(expected)}, found {value or 'the end'!r}")
        position += 1
        return kind, value, line

    def statement_end(line):
        # A statement ends at a semicolon or at the end of its line: the models write
        # "area : 6513.634" without one.
        kind, value, next_line = stream_tokens[position]
        if value == ";":
            take()
        elif next_line == line and value != "}":
            raise Undecided(f"{path} line {line}: unparsed {value!r} after a statement")

    def body(group):
        while True:
            kind, name, line = take("word", "}")
            if kind == "punct":
                return
            _, separator, _ = take(":", "(")
            if separator == ":":
                kind, value, _ = take("word", "string")
                if name in group.attributes:
                    raise Undecided(f"{path} line {line}: {name} given twice")
                group.attributes[name] = value
                statement_end(line)
                continue
            args = []
            while True:
                kind, value, _ = take("word", "string", ")")
                if value == ")" and kind == "punct":
                    break
                args.append(value)
                kind, value, _ = take(",", ")")
                if value == ")":
                    break
            if stream_tokens[position][1] == "{":
                take()
                child = Group(name, args, line)
                body(child)
                group.groups.append(child)
            else:
                if name in group.complex:
                    raise Undecided(f"{path} line {line}: {name} given twice")
                group.complex[name] = args
                statement_end(line)

    _, name, line = take("word")
    take("(")
    _, library_name, _ = take("word", "string")
    take(")")
    take("{")
    library = Group(name, [library_name], line)
    body(library)
    if stream_tokens[position][0] != "end":
        raise Undecided(f"{path} line {stream_tokens[position][2]}: text after the library")
    if library.kind != "library":
        raise Undecided(f"{path} does not begin with a library group")
    return library


def numbers(texts, path, line):
    values = []
    for text in texts:
        for item in text.split(","):
            try:
                value = float(item)
            except ValueError:
                value = math.nan
            if not math.isfinite(value):
                raise Undecided(f"{path} line {line}: unparsed number {item.strip()!r}")
            values.append(value)
    return values


# Model of one cell

class Model:
    def __init__(self, path):
        self.path = path
        library = read_liberty(path)
        self.library = library.args[0]
        self.header = {name: value for name, value in library.attributes.items() if name not in LIBRARY_IGNORED}
        time_unit = library.attributes.get("time_unit", "").lower()
        if time_unit not in TIME_UNITS:
            raise Undecided(f"{path}: time_unit {time_unit or 'missing'}")
        self.time_scale = TIME_UNITS[time_unit]
        load_unit = library.complex.get("capacitive_load_unit", [])
        if len(load_unit) != 2 or load_unit[1].lower() not in CAP_UNITS:
            raise Undecided(f"{path}: capacitive_load_unit {load_unit or 'missing'}")
        self.cap_scale = float(load_unit[0]) * CAP_UNITS[load_unit[1].lower()]
        self.units = {"delay": self.time_scale, "transition": self.time_scale, "constraint": self.time_scale}

        self.templates = {}
        self.types = {}
        cells = []
        for group in library.groups:
            if group.kind == "lu_table_template":
                self.templates[group.args[0]] = group
            elif group.kind == "type":
                self.types[group.args[0]] = dict(group.attributes)
            elif group.kind == "cell":
                cells.append(group)
            else:
                raise Undecided(f"{path} line {group.line}: unexpected group {group.kind} in the library")
        if len(cells) != 1:
            raise Undecided(f"{path}: {len(cells)} cells, a timing model has one")
        cell = cells[0]
        self.cell = cell.args[0]
        self.area = cell.attributes.get("area")

        self.pins = {}
        self.arcs = {}
        for group in cell.groups:
            if group.kind == "pin":
                self.read_pin(group, None)
            elif group.kind == "bus":
                unknown = set(group.attributes) - {"bus_type", "direction", "capacitance"}
                if unknown or group.complex:
                    raise Undecided(f"{path} line {group.line}: unexpected {sorted(unknown | set(group.complex))} in bus")
                bus = (group.args[0],) + tuple(sorted(group.attributes.items()))
                for pin in group.groups:
                    if pin.kind != "pin":
                        raise Undecided(f"{path} line {pin.line}: unexpected group {pin.kind} in bus")
                    self.read_pin(pin, bus)
            else:
                raise Undecided(f"{path} line {group.line}: unexpected group {group.kind} in the cell")
        if not self.pins:
            raise Undecided(f"{path}: the cell has no pins")

    def read_pin(self, group, bus):
        name = group.args[0]
        if name in self.pins:
            raise Undecided(f"{self.path} line {group.line}: pin {name} given twice")
        unknown = set(group.attributes) - PIN_ATTRIBUTES
        if unknown or group.complex:
            raise Undecided(f"{self.path} line {group.line}: unexpected {sorted(unknown | set(group.complex))} in pin {name}")
        attributes = dict(group.attributes)
        if "direction" not in attributes:
            raise Undecided(f"{self.path} line {group.line}: pin {name} has no direction")
        if "capacitance" in attributes:
            attributes["capacitance"] = numbers([attributes["capacitance"]], self.path, group.line)[0] * self.cap_scale
        attributes["bus"] = bus
        self.pins[name] = attributes
        for timing in group.groups:
            if timing.kind != "timing":
                raise Undecided(f"{self.path} line {timing.line}: unexpected group {timing.kind} in pin {name}")
            unknown = set(timing.attributes) - set(ARC_ATTRIBUTES)
            if unknown or timing.complex:
                raise Undecided(f"{self.path} line {timing.line}: unexpected {sorted(unknown | set(timing.complex))} in a timing group")
            key = (name,) + tuple(timing.attributes.get(attribute, "") for attribute in ARC_ATTRIBUTES)
            if key in self.arcs:
                raise Undecided(f"{self.path} line {timing.line}: arc {arc_name(key)} given twice")
            tables = {}
            for table in timing.groups:
                if table.kind not in TABLE_KINDS:
                    raise Undecided(f"{self.path} line {table.line}: unexpected group {table.kind} in a timing group")
                if table.kind in tables:
                    raise Undecided(f"{self.path} line {table.line}: {table.kind} given twice in arc {arc_name(key)}")
                tables[table.kind] = self.read_table(table)
            if not tables:
                raise Undecided(f"{self.path} line {timing.line}: arc {arc_name(key)} has no table")
            self.arcs[key] = tables

    def read_table(self, table):
        if len(table.args) != 1:
            raise Undecided(f"{self.path} line {table.line}: {table.kind} names no template")
        unknown = set(table.complex) - {"values", "index_1", "index_2", "index_3"}
        if unknown or table.attributes or table.groups:
            raise Undecided(f"{self.path} line {table.line}: unexpected content in {table.kind}")
        if "values" not in table.complex:
            raise Undecided(f"{self.path} line {table.line}: {table.kind} has no values")
        variables, indices = [], []
        if table.args[0] != "scalar":
            template = self.templates.get(table.args[0])
            if template is None:
                raise Undecided(f"{self.path} line {table.line}: no template {table.args[0]}")
            for number in (1, 2, 3):
                variable = template.attributes.get(f"variable_{number}")
                if variable is None:
                    break
                index = table.complex.get(f"index_{number}", template.complex.get(f"index_{number}"))
                if index is None:
                    raise Undecided(f"{self.path} line {table.line}: {table.kind} has no index_{number}")
                scale = self.cap_scale if "capacitance" in variable else self.time_scale
                variables.append(variable)
                indices.append([value * scale for value in numbers(index, self.path, table.line)])
        values = numbers(table.complex["values"], self.path, table.line)
        size = 1
        for index in indices:
            size *= len(index)
        if len(values) != size:
            raise Undecided(f"{self.path} line {table.line}: {table.kind} has {len(values)} values for {size} index points")
        scale = self.units[TABLE_KINDS[table.kind]]
        return {"variables": variables, "indices": indices, "values": [value * scale for value in values],
                "line": table.line}


def arc_name(key):
    pin, related, timing_type, sense, when = key
    text = f"{pin} from {related or '(none)'} {timing_type or 'combinational'}"
    if sense:
        text += f" {sense}"
    if when:
        text += f" when {when}"
    return text


def index_point(table, position):
    points = []
    for index, variable in zip(reversed(table["indices"]), reversed(table["variables"])):
        unit = "fF" if "capacitance" in variable else "ps"
        points.append(f"{index[position % len(index)]:g} {unit}")
        position //= len(index)
    return ", ".join(reversed(points)) or "scalar"


# Model against abstract

def compare_models(label, view_path, abstract_path):
    print(f"model {label}: {view_path} against {abstract_path}")
    view = Model(view_path)
    abstract = Model(abstract_path)
    misses = []

    # Library and cell
    if (view.library, view.cell) != (abstract.library, abstract.cell):
        misses.append(f"library {view.library} cell {view.cell} against {abstract.library} cell {abstract.cell}")
    for name in sorted(set(view.header) | set(abstract.header)):
        if view.header.get(name) != abstract.header.get(name):
            misses.append(f"library {name} {view.header.get(name)} against {abstract.header.get(name)}")
    if view.types != abstract.types:
        misses.append("bus types differ")
    if view.area != abstract.area:
        misses.append(f"cell area {view.area} against {abstract.area}")

    # Pins
    missing = sorted(set(view.pins) ^ set(abstract.pins))
    if missing:
        where = view_path if missing[0] in view.pins else abstract_path
        raise Undecided(f"{len(missing)} pins in one file only, first {missing[0]} only in {where}")
    worst_cap = (0.0, None)
    for name in sorted(view.pins):
        ours, theirs = view.pins[name], abstract.pins[name]
        for attribute in sorted(set(ours) | set(theirs)):
            if attribute == "capacitance":
                if (attribute in ours) != (attribute in theirs):
                    raise Undecided(f"pin {name} has a capacitance in one file only")
                if attribute not in ours:
                    continue
                difference = abs(ours[attribute] - theirs[attribute])
                if difference > worst_cap[0] or worst_cap[1] is None:
                    worst_cap = (difference, name)
                if difference > CAP_TOLERANCE_FF:
                    misses.append(f"pin {name} capacitance {ours[attribute]:.4f} fF against "
                                  f"{theirs[attribute]:.4f} fF ({difference:.4f} fF)")
            elif ours.get(attribute) != theirs.get(attribute):
                misses.append(f"pin {name} {attribute} {ours.get(attribute)} against {theirs.get(attribute)}")

    # Arcs
    missing = sorted(set(view.arcs) ^ set(abstract.arcs))
    if missing:
        where = view_path if missing[0] in view.arcs else abstract_path
        raise Undecided(f"{len(missing)} arcs in one file only, first {arc_name(missing[0])} only in {where}")
    worst = {kind: (0.0, None) for kind in ("delay", "transition", "constraint")}
    tables = 0
    for key in sorted(view.arcs):
        ours, theirs = view.arcs[key], abstract.arcs[key]
        if set(ours) != set(theirs):
            raise Undecided(f"arc {arc_name(key)} has tables {sorted(ours)} against {sorted(theirs)}")
        arc_worst = None
        for kind in sorted(ours):
            tables += 1
            mine, other = ours[kind], theirs[kind]
            if mine["variables"] != other["variables"] or [len(index) for index in mine["indices"]] != \
                    [len(index) for index in other["indices"]]:
                misses.append(f"arc {arc_name(key)} {kind}: template {mine['variables']} against {other['variables']}")
                continue
            shifted = [max(abs(a - b) for a, b in zip(x, y)) for x, y in zip(mine["indices"], other["indices"])]
            if any(shift > INDEX_TOLERANCE for shift in shifted):
                misses.append(f"arc {arc_name(key)} {kind}: indices differ by up to {max(shifted):g}")
                continue
            category = TABLE_KINDS[kind]
            for position, (a, b) in enumerate(zip(mine["values"], other["values"])):
                difference = a - b
                place = (key, kind, position, a, b)
                if abs(difference) > worst[category][0] or worst[category][1] is None:
                    worst[category] = (abs(difference), place)
                if abs(difference) > TIME_TOLERANCE_PS and (arc_worst is None or abs(difference) > abs(arc_worst[0])):
                    arc_worst = (difference, kind, index_point(mine, position), a, b)
        if arc_worst:
            difference, kind, point, a, b = arc_worst
            misses.append(f"arc {arc_name(key)}: {kind} at {point} {a:.3f} ps against {b:.3f} ps ({difference:+.3f} ps)")

    print(f"  {len(view.pins)} pins, {len(view.arcs)} arcs, {tables} tables in both")
    for category, (difference, place) in worst.items():
        if place is None:
            print(f"  {category:<11} no tables")
            continue
        key, kind, position, a, b = place
        where = f"at {arc_name(key)} {kind} {index_point(view.arcs[key][kind], position)}" if difference else "in every table"
        print(f"  {category:<11} worst {difference:.5f} ps {where} (tolerance {TIME_TOLERANCE_PS} ps)")
    where = f"at pin {worst_cap[1]}" if worst_cap[0] else "at every pin"
    print(f"  capacitance worst {worst_cap[0]:.5f} fF {where} (tolerance {CAP_TOLERANCE_FF} fF)")
    for miss in misses:
        print(f"  FAIL {miss}")
    return len(misses)


# Read-back against sign-off

SLACK_LINE = re.compile(r"^(\w+) (slow|fast) (setup|hold) (-?\d+(?:\.\d+)?) ps at (\S+)$")
PARTITION_LINE = re.compile(r"^\d+ \w+ placed from its LEF view and timed by its slow and fast models$")
SIGNOFF_KEYS = {("slow", "setup"): "setup_slack_{mode}_SS_ns", ("fast", "hold"): "hold_slack_{mode}_FF_ns"}


def read_back(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Undecided(f"{path} is missing or empty")
    found = {}
    modes = set()
    with open(path) as stream:
        for number, line in enumerate(stream.read().splitlines(), 1):
            match = SLACK_LINE.match(line)
            if match:
                mode, corner, check, slack, endpoint = match.groups()
                if (corner, check) not in SIGNOFF_KEYS or (corner, check) in found:
                    raise Undecided(f"{path} line {number}: unexpected or repeated {corner} {check}")
                modes.add(mode)
                found[(corner, check)] = (float(slack), endpoint)
            elif not PARTITION_LINE.match(line):
                raise Undecided(f"{path} line {number}: unparsed line {line!r}")
    named = re.fullmatch(r"7_views_(\w+)\.txt", os.path.basename(path))
    if len(modes) != 1 or (named and modes != {named.group(1)}):
        raise Undecided(f"{path}: modes {sorted(modes)} in its slack lines")
    for key in SIGNOFF_KEYS:
        if key not in found:
            raise Undecided(f"{path}: no {key[0]} {key[1]} line")
    return modes.pop(), found


def compare_slacks(signoff_path, readback_paths):
    if not os.path.isfile(signoff_path):
        raise Undecided(f"{signoff_path} is missing")
    try:
        with open(signoff_path) as stream:
            report = json.load(stream)
        figures = report["figures"]
        name, verdict = report["name"], report["verdict"]
    except (ValueError, KeyError, TypeError) as error:
        raise Undecided(f"{signoff_path}: unreadable sign-off report ({error})")
    print(f"slack: read-backs against {signoff_path} ({name}, {verdict})")
    misses = 0
    undecided = []
    for path in readback_paths:
        try:
            mode, found = read_back(path)
        except Undecided as error:
            undecided.append(str(error))
            print(f"  cannot decide: {error}")
            continue
        for (corner, check), (slack, endpoint) in sorted(found.items(), reverse=True):
            key = SIGNOFF_KEYS[(corner, check)].format(mode=mode)
            if not isinstance(figures.get(key), (int, float)):
                undecided.append(f"{signoff_path} gives no {key}")
                print(f"  cannot decide: {signoff_path} gives no {key}")
                continue
            signed = 1000.0 * figures[key]
            difference = slack - signed
            held = abs(difference) <= SLACK_TOLERANCE_PS
            misses += not held
            print(f"  {'' if held else 'FAIL '}{mode} {check} at {corner}: read-back {slack:.1f} ps at {endpoint}, "
                  f"sign-off {signed:.3f} ps ({key}), difference {difference:+.3f} ps "
                  f"(tolerance {SLACK_TOLERANCE_PS} ps)")
    if undecided:
        error = Undecided(undecided[0])
        error.reported = True
        raise error
    return misses


def count(number, word, plural=None):
    return f"{number} {word if number == 1 else plural or word + 's'}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", nargs=3, action="append", default=[], metavar=("LABEL", "MODEL", "ABSTRACT"),
                        help="a hand-off model and the abstract that sign-off used")
    parser.add_argument("--slack", nargs="+", action="append", default=[], metavar="FILE",
                        help="a sign-off report.json, then the read-back reports 7_views_MODE.txt")
    options = parser.parse_args()
    if not options.model and not options.slack:
        parser.error("nothing to compare")

    misses = 0
    undecided = []
    comparisons = [(compare_models, model) for model in options.model] + \
        [(lambda report, *reads: compare_slacks(report, reads), slack) for slack in options.slack]
    for compare, arguments in comparisons:
        if len(arguments) < 2:
            parser.error("--slack needs a sign-off report and at least one read-back")
        try:
            misses += compare(*arguments)
        except Undecided as error:
            undecided.append(str(error))
            if not error.reported:
                print(f"  cannot decide: {error}")

    if undecided:
        print(f"VIEWS CHECK ERROR: {count(len(undecided), 'comparison')} of {len(comparisons)} not decided, "
              f"{count(misses, 'miss', 'misses')} in the rest")
        return 2
    if misses:
        print(f"VIEWS CHECK FAIL: {count(misses, 'miss', 'misses')}")
        return 1
    print(f"VIEWS CHECK PASS: {count(len(comparisons), 'comparison')} within tolerance")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"VIEWS CHECK ERROR: {type(error).__name__}: {error}")
        sys.exit(2)
