#!/usr/bin/env python3

import argparse
import re
import sys
import textwrap
import tomllib


def fail(text):
    raise SystemExit(f"budgets: {text}")


def setting(path, name):
    with open(path) as text:
        found = re.findall(rf"^set {name} ([-0-9.]+)$", text.read(), re.M)
    if len(found) != 1:
        fail(f"{path} sets {name} {len(found)} times, not once")
    return float(found[0])


# the cells of one row of a list table, found by its first cell
def table_row(path, first):
    with open(path) as text:
        lines = text.read().splitlines()
    for index, line in enumerate(lines):
        if line.strip() == f"* - {first}":
            cells = []
            for following in lines[index + 1:]:
                match = re.match(r"\s+- (.*)$", following)
                if not match or following.strip().startswith("* -"):
                    break
                cells.append(match.group(1))
            return cells
    fail(f"{path} has no table row {first}")


def leading_number(path, cell):
    match = re.match(r"([0-9.]+)\b", cell)
    if not match:
        fail(f"{path}: no figure in '{cell}'")
    return float(match.group(1))


def read_toml(path):
    with open(path, "rb") as text:
        return tomllib.load(text)


def listed(value):
    return value if isinstance(value, list) else [value]


def figure(value):
    return f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-setup", required=True)
    parser.add_argument("--top-setup", required=True)
    parser.add_argument("--document", required=True, help="the budgets, as the documents state them")
    parser.add_argument("--ports", required=True, help="the bank's sign-off configuration")
    parser.add_argument("--limits", required=True, help="the bank's limits")
    parser.add_argument("--sdc", nargs="+", required=True, help="the constraint files of the set")
    args = parser.parse_args()

    # clock latency and arrival
    # The flow builds to its settings and the document gives the windows,
    # with the same arrival and latency, or the set is not written.
    latency = setting(args.bank_setup, "clock_latency")
    arrival = setting(args.top_setup, "bank_clock_target")
    pin_row = table_row(args.document, "Bank clock pin")
    sink_row = table_row(args.document, "Bank flop or SRAM clock pin")
    if len(pin_row) != 2 or len(sink_row) != 2:
        fail(f"{args.document}: the clock latency rows do not have three cells")
    if leading_number(args.document, pin_row[0]) != arrival:
        fail(f"{args.document} gives the bank pins {pin_row[0]} ps, the flow {arrival:g}")
    if not re.fullmatch(rf"{arrival:g} \+ {latency:g} = {arrival + latency:g}", sink_row[0]):
        fail(f"{args.document} gives the bank sinks '{sink_row[0]}', the flow {arrival:g} + {latency:g}")
    pin_window = leading_number(args.document, pin_row[1])
    latency_window = leading_number(args.document, sink_row[1])

    # periods and port budgets by mode
    limits = read_toml(args.limits)
    configuration = read_toml(args.ports)
    clocks = limits.get("timing", {}).get("clock", [])
    ports = configuration.get("timing", {}).get("port", [])
    electrical = [entry for entry in ports if "modes" not in entry and "driver" in entry]
    budgets = [entry for entry in ports if "modes" in entry and "input_ns" in entry]
    if len(electrical) != 1 or not budgets:
        fail(f"{args.ports} has no driver and load for every port, or no budget")

    header = (f"The bank partition's budget set, written by flow/handoff/budgets.py (make budgets) from"
              f" {args.bank_setup}, {args.top_setup}, {args.document}, {args.ports} and {args.limits}."
              " Times are in ps at SS with the late derate. Port delays count from the mean clock arrival"
              " at the bank's port registers, as the constraints of each mode state them.")
    lines = [f"# {line}" for line in textwrap.wrap(header, 76)]
    lines += [
        "",
        'partition = "rmc_bank"',
        "sdc = [" + ", ".join(f'"{name}"' for name in args.sdc) + "]",
        "",
        "# insertion from the bank's clk pin to every flop and SRAM clock pin",
        "[clock]",
        f"latency_ps = {figure(latency)}",
        f"latency_window_ps = {figure(latency_window)}",
        "# arrival at each of the eight bank clock pins from the top's clk pin",
        f"pin_arrival_ps = {figure(arrival)}",
        f"pin_window_ps = {figure(pin_window)}",
        "",
        "[ports]",
        f'driver = "{electrical[0]["driver"]}"',
        f"load_ff = {figure(electrical[0]['load_ff'])}",
    ]
    for entry in budgets:
        for mode in entry["modes"]:
            clock = [clock for clock in clocks if mode in clock.get("modes", [mode])]
            if not clock:
                fail(f"{args.limits} gives no clock for the {mode} mode")
            lines += [
                "",
                "[[ports.mode]]",
                f'mode = "{mode}"',
                "names = [" + ", ".join(f'"{name}"' for name in listed(entry["name"])) + "]",
                f"period_ps = {figure(clock[0]['period_ns'] * 1000)}",
                "uncertainty_ps = [" + ", ".join(figure(value * 1000) for value in clock[0]["uncertainty_ns"]) + "]  # hold, setup",
                "input_ps = [" + ", ".join(figure(value * 1000) for value in entry["input_ns"]) + "]  # min, max",
                "output_ps = [" + ", ".join(figure(value * 1000) for value in entry["output_ns"]) + "]  # min, max",
            ]
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
