#!/usr/bin/env python3

import argparse
import bisect
import csv
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

SETUP_ARC = "setup_rising"
OUTPUT_ARC = "rising_edge"
FALLING_ARCS = {"setup_falling", "falling_edge"}
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0}
LOAD_UNITS = {"ff": 1.0, "pf": 1000.0}


class Unreadable(Exception):
    pass


# Liberty groups and attributes, with the simple ones as text and the
# complex ones as lists of their arguments
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.name = arguments[0] if arguments else ""
        self.simple = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+', re.S)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise Unreadable(f"unreadable text at offset {position}")
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith(("/*", "//", "\\")):
            continue
        yield token
    if position != len(text):
        raise Unreadable(f"unreadable text at offset {position}")


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    stream = list(tokens(Path(path).read_text()))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise Unreadable("the file ends inside a group")
        token = stream[index]
        if expected is not None and token != expected:
            raise Unreadable(f"'{expected}' expected, found '{token}' (token {index})")
        index += 1
        return token

    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            mark = take()
            if mark == ":":
                value = []
                while stream[index] != ";":
                    value.append(unquote(take()))
                take(";")
                group.simple[name] = " ".join(value)
            elif mark == "(":
                arguments = []
                while stream[index] != ")":
                    token = take()
                    if token != ",":
                        arguments.append(unquote(token))
                take(")")
                if stream[index] == "{":
                    take("{")
                    child = Group(name, arguments)
                    group.groups.append(child)
                    body(child)
                else:
                    take(";")
                    group.complex.setdefault(name, []).append(arguments)
            else:
                raise Unreadable(f"':' or '(' expected after '{name}', found '{mark}'")

    kind = take()
    take("(")
    arguments = []
    while stream[index] != ")":
        arguments.append(unquote(take()))
    take(")")
    take("{")
    library = Group(kind, arguments)
    body(library)
    if kind != "library" or index != len(stream):
        raise Unreadable("not one library group")
    return library


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]


# One table at a point, bilinear between its indices. A point below an
# index is read at its first entry, which can only overstate a delay or a
# setup time, and a point above it is refused.
class Table:
    def __init__(self, group, templates):
        template = templates.get(group.name)
        if group.name != "scalar" and template is None:
            raise Unreadable(f"no template {group.name}")
        self.variables = []
        self.indices = []
        for axis in (1, 2):
            variable = template.simple.get(f"variable_{axis}") if template else None
            if variable is None:
                continue
            given = group.complex.get(f"index_{axis}") or template.complex.get(f"index_{axis}")
            if not given:
                raise Unreadable(f"template {group.name} has no index_{axis}")
            self.variables.append(variable)
            self.indices.append(numbers(" ".join(given[0])))
        rows = [numbers(row) for row in group.complex["values"][0]]
        if len(self.indices) == 2:
            self.values = rows
        elif len(self.indices) == 1:
            self.values = [[value] for value in rows[0]]
        else:
            self.values = [[rows[0][0]]]
        shape = [len(index) for index in self.indices] + [1] * (2 - len(self.indices))
        if len(self.values) != shape[0] or any(len(row) != shape[1] for row in self.values):
            raise Unreadable(f"table {group.name}: {len(self.values)} rows for indices {shape}")

    def at(self, point):
        spots = []
        for variable, index in zip(self.variables, self.indices):
            if variable not in point:
                raise Unreadable(f"no value given for {variable}")
            value = max(point[variable], index[0])
            if value > index[-1]:
                raise Unreadable(f"{variable} {value} lies beyond the table's {index[-1]}")
            right = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
            left = right - 1
            span = index[right] - index[left]
            spots.append((left, right, (value - index[left]) / span if span else 0.0))
        spots += [(0, 0, 0.0)] * (2 - len(spots))
        (row, next_row, across), (column, next_column, down) = spots
        top = self.values[row][column] * (1 - down) + self.values[row][next_column] * down
        bottom = self.values[next_row][column] * (1 - down) + self.values[next_row][next_column] * down
        return top * (1 - across) + bottom * across


def read_view(path):
    library = parse_liberty(path)
    time_unit = library.simple.get("time_unit", "").replace(" ", "")
    if time_unit not in TIME_UNITS:
        raise Unreadable(f"time unit '{time_unit}' is not ps or ns")
    load_unit = library.complex.get("capacitive_load_unit", [[]])[0]
    if len(load_unit) != 2 or float(load_unit[0]) != 1.0 or load_unit[1].lower() not in LOAD_UNITS:
        raise Unreadable(f"capacitive load unit {load_unit} is not 1 fF or 1 pF")
    templates = {group.name: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise Unreadable(f"{len(cells)} cells, not one")
    pins = cells[0].children("pin")
    for bus in cells[0].children("bus"):
        pins += bus.children("pin")
    if not pins:
        raise Unreadable("the cell has no pins")
    return cells[0].name, pins, templates, TIME_UNITS[time_unit], LOAD_UNITS[load_unit[1].lower()]


# figures of the specification
def read_limits(path):
    with open(path, "rb") as text:
        limits = tomllib.load(text)
    timing = limits.get("timing", {})
    return timing.get("clock", []), timing.get("port", [])


def applies(entry, mode):
    return "modes" not in entry or mode in entry["modes"]


def names(entry):
    return entry["name"] if isinstance(entry["name"], list) else [entry["name"]]


# period and setup uncertainty of a clock, in ps
def clock_ps(clocks, clock, mode):
    for entry in clocks:
        if applies(entry, mode) and "period_ns" in entry and any(fnmatch.fnmatchcase(clock, name) for name in names(entry)):
            return entry["period_ns"] * 1000.0, entry["uncertainty_ns"][1] * 1000.0
    raise Unreadable(f"the limits give no {mode} period for {clock}")


def budgets_ps(ports, group, mode):
    for entry in ports:
        if applies(entry, mode) and group in names(entry) and "input_ns" in entry and "output_ns" in entry:
            return entry["input_ns"][1] * 1000.0, entry["output_ns"][1] * 1000.0
    raise Unreadable(f"the limits give no {mode} budget for {group}")


def load_ff(ports, mode):
    for entry in ports:
        if applies(entry, mode) and "*" in names(entry) and "load_ff" in entry:
            return float(entry["load_ff"])
    raise Unreadable("the limits give no port load")


# Clocks and resets carry no budget: the resets are bounded from the ideal
# edge instead.
def unbudgeted(path):
    with open(path) as text:
        design = json.load(text)
    found = {clock["port"] for clock in design["clocks"]}
    for reset in [design.get("reset")] + design.get("more_resets", []):
        if reset:
            found.add(reset["port"])
    return found


def read_insertion(path):
    found = {}
    with open(path) as text:
        for row in csv.DictReader(text, delimiter="\t"):
            found[row["clock"]] = (float(row["early_ps"]), float(row["late_ps"]))
    if not found:
        raise Unreadable(f"{path} names no clock")
    return found


def arrival(insertion, clock):
    if clock not in insertion:
        raise Unreadable(f"the insertion file names no clock {clock}")
    return insertion[clock]


# Each arc of a port of one type, as (value in ps, clock), read at an ideal
# edge at both pins and at the budgets' load. The later edge counts.
def arcs(pin, kind, tables, templates, point, time_scale):
    found = []
    for timing in pin.children("timing"):
        if timing.simple.get("timing_type") in FALLING_ARCS:
            raise Unreadable(f"{pin.name} is timed from a falling edge, which the budgets do not cover")
        if timing.simple.get("timing_type") != kind:
            continue
        values = [Table(group, templates).at(point) * time_scale for group in timing.groups if group.kind in tables]
        if not values:
            raise Unreadable(f"a {kind} arc of {pin.name} has no table")
        found.append((max(values), timing.simple.get("related_pin", "").strip('"')))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="the top's slow view")
    parser.add_argument("--insertion", required=True, help="the view's early and late insertion a clock")
    parser.add_argument("--limits", required=True, help="the specification's limits")
    parser.add_argument("--design", required=True, help="the design's clocks and resets")
    parser.add_argument("--groups", nargs="+", required=True, help="port patterns, as the limits name them")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    try:
        cell, pins, templates, time_scale, load_scale = read_view(args.liberty)
        clocks, ports = read_limits(args.limits)
        insertion = read_insertion(args.insertion)
        skipped = unbudgeted(args.design)
        load = load_ff(ports, args.mode) / load_scale
        inputs_at = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
        outputs_at = {"input_net_transition": 0.0, "total_output_net_capacitance": load}

        print(f"note: {cell} arcs read with an ideal edge at the clock and data pins and {load * load_scale:g} fF"
              f" on outputs, as the view and its insertion ({args.insertion}) were written")
        failed = 0
        for group in args.groups:
            label = group.rstrip("*").rstrip("_")
            input_budget, output_budget = budgets_ps(ports, group, args.mode)
            members = [pin for pin in pins if fnmatch.fnmatchcase(pin.name, group) and pin.name not in skipped]
            if not members:
                raise Unreadable(f"no port of {cell} matches {group}")
            results = {"inputs": [], "outputs": []}
            unjudged = []
            for pin in members:
                direction = pin.simple.get("direction")
                judged = []
                if direction == "input":
                    for value, clock in arcs(pin, SETUP_ARC, {"rise_constraint", "fall_constraint"},
                                             templates, inputs_at, time_scale):
                        period, uncertainty = clock_ps(clocks, clock, args.mode)
                        early, late = arrival(insertion, clock)
                        # Data launched at the late mean arrival, plus the
                        # budget, must meet the setup arc by the next edge.
                        # The view holds no uncertainty, so it is taken here.
                        limit = period - input_budget - late - uncertainty
                        judged.append((limit - value, pin.name, value, limit,
                                       f"{period:.0f} - {input_budget:.0f} - {late:.1f} - {uncertainty:.0f}"))
                    results["inputs"] += judged
                elif direction == "output":
                    for value, clock in arcs(pin, OUTPUT_ARC, {"cell_rise", "cell_fall"},
                                             templates, outputs_at, time_scale):
                        period, uncertainty = clock_ps(clocks, clock, args.mode)
                        early, late = arrival(insertion, clock)
                        # the output must arrive its budget ahead of the next
                        # edge at the early mean arrival
                        limit = period + early - output_budget - uncertainty
                        judged.append((limit - value, pin.name, value, limit,
                                       f"{period:.0f} + {early:.1f} - {output_budget:.0f} - {uncertainty:.0f}"))
                    results["outputs"] += judged
                if not judged:
                    unjudged.append(pin.name)

            for direction, found in results.items():
                if not found:
                    print(f"FAIL port_budget_{label}_{direction}: no setup or clock-to-output arc on any port")
                    failed += 1
                    continue
                margin, name, value, limit, formula = min(found)
                passed = margin >= 0
                failed += not passed
                kind = "setup" if direction == "inputs" else "clock-to-output"
                count = len({item[1] for item in found})
                print(f"{'PASS' if passed else 'FAIL'} port_budget_{label}_{direction}: {count} ports,"
                      f" worst {name}, {kind} arc {value:.1f} ps against {limit:.1f} ({formula}),"
                      f" margin {margin:+.1f} ps")
            if unjudged:
                unjudged.sort()
                more = f" and {len(unjudged) - 8} more" if len(unjudged) > 8 else ""
                print(f"note: {len(unjudged)} {group} ports have no setup or clock-to-output arc:"
                      f" {', '.join(unjudged[:8])}{more}")
    except (Unreadable, KeyError, ValueError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"check_port_budgets: FAIL, cannot judge: {error}")
        return 2

    print(f"check_port_budgets: {'FAIL' if failed else 'PASS'} ({failed} groups failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
