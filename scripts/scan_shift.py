#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_floorplan import read_lef  # noqa: E402

BANKS = 8
CHAINS = 10
BALANCE_MARGIN = 0.10
SCAN_FLOP = re.compile(r"SDF")
CLOCK_GATE = re.compile(r"ICG")
PATTERN_BITS = 256
SEED = 7


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []


def read_netlist(path):
    with open(path) as text:
        source = re.sub(r"//.*", "", text.read())
    modules = {}
    module = None
    for statement in re.split(r";", source):
        words = statement.split()
        if words[:1] == ["endmodule"]:
            module = None
            words = words[1:]
            statement = " ".join(words)
        if not words:
            continue
        if words[0] == "module":
            module = Module(re.match(r"module\s+(\S+?)\s*\(", statement.strip()).group(1))
            modules[module.name] = module
            continue
        if module is None:
            continue
        if words[0] in ("input", "output", "inout"):
            width = re.search(r"\[(\d+):(\d+)\]", statement)
            for name in words[2 if width else 1:]:
                module.ports[name.strip(",")] = words[0]
            continue
        if words[0] in ("wire", "assign", "supply0", "supply1"):
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if match:
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3))}
            module.instances.append((match.group(1), match.group(2).strip(), pins))
    return modules


# The simulator gets a copy of each netlist without fill, decap and tap cells,
# which only slow it down, and with each instance that bears the name of a
# wire renamed, because it refuses those.
def write_pruned(source, target, physical):
    with open(source) as text:
        statements = text.read().split(";")
    wires = {w for s in statements if s.split()[:1] == ["wire"] for w in s.split()[1:]}
    kept = []
    for statement in statements:
        words = statement.split()
        if words and words[0] in physical:
            continue
        if len(words) > 1 and words[1] in wires and words[0] not in ("wire", "assign", "input", "output", "inout"):
            statement = re.sub(rf"(\s){re.escape(words[1])}(\s)", rf"\1{words[1]}_cell\2", statement, count=1)
        kept.append(statement)
    with open(target, "w") as text:
        text.write(";".join(kept))


def drivers_of(module, masters):
    drivers = {}
    for master, _, pins in module.instances:
        for pin, net in pins.items():
            if masters.get(master, {}).get(pin) == "OUTPUT":
                drivers[net] = (master, pins)
    return drivers


def clock_port(module, drivers, flop):
    net = flop[2].get("CLK")
    for _ in range(100):
        if net in module.ports:
            return net
        if net not in drivers:
            return None
        master, pins = drivers[net]
        net = pins.get("CLK", pins.get("A"))
    return None


# The flop counts come from the netlists alone, not from the stitching: every
# bank scan flop, and the top's own by the clock that reaches them. The top's
# clk flops may sit on any of chains 0 to 8, so each chain's length is taken
# from the simulation and only the totals are held to these counts.
def flop_counts(top, bank, masters):
    bank_flops = [i for i in bank.instances if SCAN_FLOP.match(i[0])]
    top_flops = [i for i in top.instances if SCAN_FLOP.match(i[0])]
    drivers = drivers_of(top, masters)
    roots = {}
    for flop in top_flops:
        roots.setdefault(clock_port(top, drivers, flop), []).append(flop[1])
    unknown = {root: names for root, names in roots.items() if root not in ("clk", "reg_clk")}
    if unknown:
        root, names = next(iter(unknown.items()))
        raise SystemExit(f"scan_shift: {len(names)} top scan flops are clocked from {root}, first {names[0]}")
    return len(bank_flops), len(roots.get("clk", [])), len(roots.get("reg_clk", []))


# Liberty gives the clock gates no function, so they get a latch model here.
def write_models(path, used, defined):
    with open(path, "w") as text:
        for master in sorted(used - defined):
            if not CLOCK_GATE.match(master):
                raise SystemExit(f"scan_shift: FAIL, no model of {master}")
            text.write(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                       "  logic enable;\n"
                       "  always_latch if (!CLK) enable = ENA | SE;\n"
                       "  assign GCLK = CLK & enable;\n"
                       "endmodule\n\n")


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as text:
            names.update(re.findall(r"^\s*module\s+(\w+)", text.read(), re.M))
    return names


def run(command, log):
    with open(log, "w") as text:
        result = subprocess.run(command, stdout=text, stderr=subprocess.STDOUT)
    if result.returncode:
        raise SystemExit(f"scan_shift: {command[0]} failed, see {log}")


def find_delay(driven, seen):
    window = driven[:PATTERN_BITS]
    inverted = window.translate(str.maketrans("01", "10"))
    for polarity, pattern in (("kept", window), ("inverted", inverted)):
        delay = seen.find(pattern)
        while delay >= 0:
            tail = seen[delay:]
            expected = driven[:len(tail)]
            if polarity == "inverted":
                expected = expected.translate(str.maketrans("01", "10"))
            if tail == expected:
                return delay, polarity
            delay = seen.find(pattern, delay + 1)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=Path, required=True, help="the top's netlist")
    parser.add_argument("--bank", type=Path, required=True, help="the bank's netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="the SRAMs' simulation models")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()

    missing = [p for p in [args.top, args.bank] + args.liberty + args.lef + args.models if not Path(p).is_file()]
    if missing:
        raise SystemExit(f"scan_shift: FAIL, no {missing[0]}")
    args.out.mkdir(parents=True, exist_ok=True)
    macros, _ = read_lef(args.lef)
    masters = {name: macro.pins for name, macro in macros.items()}
    top = read_netlist(args.top)["rmc_top"]
    bank = read_netlist(args.bank)["rmc_bank"]
    bank_flops, clk_flops, reg_clk_flops = flop_counts(top, bank, masters)

    cells = args.out / "cells.v"
    run(["yosys", "-q", "-p", " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in args.liberty)
         + f" write_verilog -noattr {cells}"], args.out / "yosys.log")
    physical = {name for name, pins in masters.items() if not {"INPUT", "OUTPUT"} & set(pins.values())}
    netlists = [args.out / "rmc_bank.v", args.out / "rmc_top.v"]
    write_pruned(args.bank, netlists[0], physical)
    write_pruned(args.top, netlists[1], physical)
    used = {i[0] for i in top.instances + bank.instances} - {"rmc_bank"} - physical
    extra = args.out / "extra_cells.v"
    write_models(extra, used, defined_modules([cells] + args.models))

    build = args.out / "obj"
    tb = Path(__file__).parent / "scan_shift_tb.sv"
    run(["verilator", "--binary", "--timing", "-j", args.threads, "--top-module", "scan_shift_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING", "--x-assign", "unique", "--x-initial", "unique",
         "-Mdir", str(build), str(cells), str(extra), *map(str, args.models + netlists), str(tb)],
        args.out / "verilator.log")
    trace = args.out / "trace.txt"
    cycles = BANKS * bank_flops + clk_flops + reg_clk_flops + 2 * PATTERN_BITS
    run([str(build / "Vscan_shift_tb"), f"+cycles={cycles}", f"+trace={trace}",
         "+verilator+rand+reset+2", f"+verilator+seed+{SEED}"], args.out / "run.log")

    with open(trace) as text:
        lines = [line.split() for line in text if line.strip()]
    if len(lines) != cycles:
        raise SystemExit(f"scan_shift: {len(lines)} cycles in {trace}, not {cycles}")
    results = []
    lengths = []
    for chain in range(CHAINS):
        bit = len(lines[0][0]) - 1 - chain
        driven = "".join(line[0][bit] for line in lines)
        seen = "".join(line[1][bit] for line in lines)
        found = find_delay(driven, seen)
        length = found[0] if found and found[0] > 0 else None
        lengths.append(length)
        detail = f"came out after {found[0]} cycles, {found[1]}" if found else "the pattern never came out"
        results.append((length is not None, f"scan_chain_{chain}", detail))

    # totals of each clock
    clk_chains = lengths[:BANKS + 1]
    missing = [chain for chain, length in enumerate(clk_chains) if length is None]
    expected = BANKS * bank_flops + clk_flops
    if missing:
        results.append((False, "scan_clk_flops", f"chain {missing[0]} has no length"))
    else:
        results.append((sum(clk_chains) == expected, "scan_clk_flops",
                        f"{sum(clk_chains)} flops on chains 0 to {BANKS}, expected {BANKS} x {bank_flops} in the banks"
                        f" and {clk_flops} on clk in the top"))
    if lengths[BANKS + 1] is None:
        results.append((False, "scan_reg_clk_flops", f"chain {BANKS + 1} has no length"))
    else:
        results.append((lengths[BANKS + 1] == reg_clk_flops, "scan_reg_clk_flops",
                        f"{lengths[BANKS + 1]} flops on chain {BANKS + 1}, expected {reg_clk_flops} on reg_clk in the top"))

    # balance of the clk chains, whose longest sets the shift time
    mean = expected / (BANKS + 1)
    limit = (1 + BALANCE_MARGIN) * mean
    if missing:
        results.append((False, "scan_balance", f"chain {missing[0]} has no length"))
    else:
        longest = max(clk_chains)
        results.append((longest <= limit, "scan_balance",
                        f"longest clk chain {longest} flops (chain {clk_chains.index(longest)}), mean {mean:.1f},"
                        f" limit {limit:.1f}"))

    failed = 0
    for passed, name, detail in results:
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    print(f"scan_shift: {'FAIL' if failed else 'PASS'} ({failed} of {len(results)} checks failed,"
          f" {cycles} cycles at the shift period)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
