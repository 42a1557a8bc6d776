#!/usr/bin/env python3

import argparse
import re
import sys
import textwrap
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_floorplan import Checker, Netlist, cells_and_macros, read_def, read_lef  # noqa: E402

FLAVOUR = "_ASAP7_75t_R"

# kind, cell and count of each gate in a cluster
GATES = [
    ("nand2", "NAND2xp5", 3),
    ("nor2", "NOR2xp33", 3),
    ("inv", "INVx1", 3),
    ("oai22", "OAI22xp33", 3),
    ("aoi22", "AOI22xp33", 2),
    ("aoi21", "AOI21xp33", 1),
    ("oai21", "OAI21xp33", 1),
    ("xor2", "XOR2xp5", 1),
    ("buf2", "BUFx2", 1),
    ("buf4", "BUFx4f", 1),
    ("tiehi", "TIEHIx1", 1),
    ("tielo", "TIELOx1", 1),
]
SCAN_FLOP = "SDFHx1"
ASYNC_FLOP = "DFFASRHQNx1"
TIE_LOW = ("TIELOx1", "L")
TIE_HIGH = ("TIEHIx1", "H")

# region: clusters, scan flops and asynchronous flops a cluster
PLAN = {
    "bank": {
        "mshr": (2, 2, 0),
        "lookup": (2, 2, 0),
    },
    "top": {
        "regs": (2, 8, 1),
        "port": (1, 0, 0),
        "route": (3, 4, 0),
        "link_tx": (2, 4, 0),
        "link_rx": (1, 4, 0),
        "sm": (2, 4, 0),
        "epoch": (1, 4, 0),
        "bypass": (2, 4, 0),
        "spine": (4, 2, 0),
    },
}
# repeaters added to a region's clusters beyond the mix
EXTRA_BUFFERS = {("top", "port"): 8}
CLOCK = "clk"
CLUSTER_CLOCKS = {("top", "regs", 0): "reg_clk"}
LEVEL_NAMES = {"bank": "rmc_bank", "top": "rmc_top"}

# cells that the repair may insert into scan nets
REPEATER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"INV")
FLOP = re.compile(r"(SDF|DFF)")
SCAN_IN = re.compile(r"scan_in(\[\d+\])?$")
SCAN_OUT = re.compile(r"scan_out(\[\d+\])?$")
SCAN_ENABLE = "scan_en"


class Spare:
    def __init__(self, name, master, role, region, index):
        self.name = name
        self.master = master + FLAVOUR
        self.role = role
        self.region = region
        self.index = index

    @property
    def cluster(self):
        return f"spare_{self.region}_{self.index}"


def planned(level):
    spares = {}
    for region, (clusters, flops, asyncs) in PLAN[level].items():
        for index in range(clusters):
            cluster = f"spare_{region}_{index}"
            cells = [(f"{cluster}_tie_lo", TIE_LOW[0], "tie_lo")]
            for kind, master, count in GATES:
                if kind == "buf4":
                    count += EXTRA_BUFFERS.get((level, region), 0)
                cells += [(f"{cluster}_{kind}_{i}", master, "gate") for i in range(count)]
            cells += [(f"{cluster}_flop_{i}", SCAN_FLOP, "flop") for i in range(flops)]
            if asyncs:
                cells.append((f"{cluster}_tie_hi", TIE_HIGH[0], "tie_hi"))
                cells += [(f"{cluster}_async_{i}", ASYNC_FLOP, "async") for i in range(asyncs)]
            for name, master, role in cells:
                spares[name] = Spare(name, master, role, region, index)
    return spares


def tie_net(tie):
    return f"{tie.cluster}_{'low' if tie.role == 'tie_lo' else 'high'}"


def cluster_of(name, regions):
    for region in sorted(regions, key=len, reverse=True):
        match = re.match(rf"spare_{region}_(\d+)_", name)
        if match:
            return region, int(match.group(1))
    match = re.match(r"spare_(.+?)_(\d+)_", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def first(items):
    return f", first {items[0]}" if items else ""


class Level:
    def __init__(self, level, path, macros, used=()):
        self.level = level
        self.used = set(used)
        self.path = path
        self.macros = macros
        self.design = read_def(path)
        self.netlist = Netlist(self.design, macros)
        self.cells, _ = cells_and_macros(self.design, macros)
        self.plan = planned(level)
        self.found = sorted(n for n in self.design.components if n.startswith("spare_"))
        # spares of the plan that are present with their planned cell
        self.spares = {n: s for n, s in self.plan.items()
                       if n in self.design.components and self.master(n) == s.master}
        self.tie_nets = {tie_net(s) for s in self.spares.values() if s.role in ("tie_lo", "tie_hi")}

    def master(self, name):
        return self.design.components[name][0]

    def area(self, names):
        return sum(self.macros[self.master(n)].width * self.macros[self.master(n)].height for n in names)

    def role(self, role):
        return [s for s in self.spares.values() if s.role == role]

    def net(self, inst, pin):
        return self.netlist.net_of.get((inst, pin))

    def pins(self, inst, direction):
        return sorted(p for p, d in self.macros[self.master(inst)].pins.items() if d == direction)

    def is_tie_net(self, net):
        driver = self.netlist.driver(net) if net else None
        return net in self.tie_nets or (driver is not None and driver[0] != "PIN"
                                        and self.master(driver[0]).startswith("TIE"))

    # the port that drives a net through buffers and pairs of inverters
    def port_through_repeaters(self, net):
        inverted = False
        for _ in range(64):
            driver = self.netlist.driver(net) if net else None
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN":
                return None if inverted else pin
            master = self.master(inst)
            if not (REPEATER.match(master) or INVERTER.match(master)):
                return None
            inverted ^= bool(INVERTER.match(master))
            net = self.net(inst, "A")
        return None

    def scan_source(self, net):
        for _ in range(64):
            driver = self.netlist.driver(net) if net else None
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN":
                return pin if SCAN_IN.match(pin) else None
            master = self.master(inst)
            if pin == "QN" and FLOP.match(master):
                return inst
            # a bank's own chain continues into a segment of the top
            if pin == "scan_out" and self.macros[master].kind.startswith("BLOCK"):
                return f"{inst}/scan_out"
            if not (REPEATER.match(master) or INVERTER.match(master)):
                return None
            net = self.net(inst, "A")
        return None

    def scan_sinks(self, inst):
        sinks = []
        others = []
        pending = [(self.net(inst, "QN"), (inst, "QN"))]
        seen = set()
        while pending:
            net, source = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for pin in self.design.nets.get(net, []):
                if pin == source:
                    continue
                if pin[0] == "PIN":
                    (sinks if SCAN_OUT.match(pin[1]) else others).append(pin)
                elif pin[1] == "SI":
                    sinks.append(pin)
                elif pin[1] == "A" and REPEATER.match(self.master(pin[0])):
                    pending.append((self.net(pin[0], "Y"), (pin[0], "Y")))
                else:
                    others.append(pin)
        return sinks, others


def pin_text(pin):
    return pin[1] if pin[0] == "PIN" else "/".join(pin)


def check_read(check, level):
    design = level.design
    counts = {"COMPONENTS": len(design.components), "NETS": len(design.nets), "PINS": len(design.pins)}
    faults = [f"{counts[section]} {section} of {design.declared[section]} declared" if section in design.declared
              else f"no {section}" for section in counts if design.declared.get(section) != str(counts[section])]
    if not design.ended:
        faults.append("no END DESIGN")
    check.rule(f"spare_layout_{level.level}", not faults,
               f"{level.path}, {counts['COMPONENTS']} components and {counts['NETS']} nets"
               + (f", {', '.join(faults)}" if faults else " as declared"))


def check_inventory(check, level):
    name = level.level
    plan = level.plan
    found = level.found

    planned_masters = Counter(s.master for s in plan.values())
    found_masters = Counter(level.master(n) for n in found)
    wrong = [f"{m} {found_masters[m]} of {planned_masters[m]}"
             for m in sorted(planned_masters.keys() | found_masters.keys()) if found_masters[m] != planned_masters[m]]
    check.rule(f"spare_masters_{name}", not wrong,
               f"{len(found)} cells of {len(found_masters)} masters"
               + (f" against {len(plan)} of {len(planned_masters)} planned, {len(wrong)} differ, first {wrong[0]}"
                  if wrong else ", as planned"))

    regions = PLAN[name]
    planned_clusters = {(r, k) for r, (count, _, _) in regions.items() for k in range(count)}
    found_clusters = {cluster_of(n, regions) for n in found}
    missing = sorted(f"spare_{r}_{k}" for r, k in planned_clusters - found_clusters)
    extra = sorted(f"spare_{r}_{k}" if k is not None else r for r, k in found_clusters - planned_clusters)
    cells = Counter(cluster_of(n, regions)[0] for n in found)
    planned_cells = Counter(s.region for s in plan.values())
    uneven = [f"{r} {cells[r]} of {planned_cells[r]} cells" for r in regions if cells[r] != planned_cells[r]]
    check.rule(f"spare_regions_{name}", not missing and not extra and not uneven,
               f"{len(found_clusters & planned_clusters)} of {len(planned_clusters)} clusters in {len(regions)} regions"
               + (f", {len(missing)} missing, first {missing[0]}" if missing else "")
               + (f", {len(extra)} outside the plan, first {extra[0]}" if extra else "")
               + (f", {uneven[0]}" if uneven else ""))

    absent = [n for n in plan if n not in level.design.components]
    swapped = [f"{n} {level.master(n)}" for n in plan if n in level.design.components and n not in level.spares]
    stray = [n for n in found if n not in plan]
    check.rule(f"spare_names_{name}", not absent and not swapped and not stray,
               f"{len(level.spares)} of {len(plan)} planned names with their cells"
               + (f", {len(absent)} missing{first(absent)}" if absent else "")
               + (f", {len(swapped)} of another cell{first(swapped)}" if swapped else "")
               + (f", {len(stray)} spare_* outside the plan{first(stray)}" if stray else ""))

    loose = [f"{n} {level.design.status.get(n)}" for n in found if level.design.status.get(n) != "FIXED"]
    check.rule(f"spare_fixed_{name}", found and not loose,
               f"{len(found) - len(loose)} of {len(found)} spares FIXED" + first(loose))


def check_used(check, level):
    """Spares that an ECO took: each must be of the plan, with no input left on a tie."""
    name = level.level
    stray = sorted(n for n in level.used if n not in level.spares or level.spares[n].role not in ("gate", "flop"))
    idle = []
    for spare in sorted(level.used - set(stray)):
        pins = ["D"] if level.spares[spare].role == "flop" else level.pins(spare, "INPUT")
        idle += [f"{spare}/{pin} on {level.net(spare, pin) or 'no net'}" for pin in pins
                 if not level.net(spare, pin) or level.is_tie_net(level.net(spare, pin))]
        if level.spares[spare].role == "gate":
            for pin in level.pins(spare, "OUTPUT"):
                net = level.net(spare, pin)
                if not net or len(level.design.nets.get(net, [])) < 2:
                    idle.append(f"{spare}/{pin} drives nothing")
    check.rule(f"spare_used_{name}", not stray and not idle,
               f"{len(level.used)} spares listed as used"
               + (f", {len(stray)} no gate or flop of the plan{first(stray)}" if stray else "")
               + (f", {len(idle)} pins left idle{first(idle)}" if idle else ", each with its inputs and output in use"))


def check_gates(check, level):
    name = level.level
    gates = [g for g in level.role("gate") if g.name not in level.used]
    inputs = 0
    astray = []
    for gate in gates:
        for pin in level.pins(gate.name, "INPUT"):
            inputs += 1
            net = level.net(gate.name, pin)
            if net != f"{gate.cluster}_low":
                astray.append(f"{gate.name}/{pin} on {net or 'no net'}")
    check.rule(f"spare_gate_inputs_{name}", gates and not astray,
               f"{inputs - len(astray)} of {inputs} inputs of {len(gates)} unused gates on their cluster's low tie"
               + first(astray))

    outputs = 0
    loaded = []
    for gate in gates:
        for pin in level.pins(gate.name, "OUTPUT"):
            outputs += 1
            net = level.net(gate.name, pin)
            others = [p for p in level.design.nets.get(net, []) if p != (gate.name, pin)] if net else []
            if others:
                loaded.append(f"{gate.name}/{pin} drives {pin_text(others[0])}")
    check.rule(f"spare_gate_outputs_{name}", gates and not loaded,
               f"{outputs - len(loaded)} of {outputs} outputs of {len(gates)} unused gates without a load" + first(loaded))


def check_ties(check, level):
    name = level.level
    ties = level.role("tie_lo") + level.role("tie_hi")
    faults = []
    loads = 0
    for tie in ties:
        pin = TIE_LOW[1] if tie.role == "tie_lo" else TIE_HIGH[1]
        net = level.net(tie.name, pin)
        if net != tie_net(tie):
            faults.append(f"{tie.name}/{pin} on {net or 'no net'}")
            continue
        strays = []
        for other in level.design.nets[net]:
            if other == (tie.name, pin):
                continue
            loads += 1
            inst = other[0]
            spare = level.spares.get(inst)
            if inst == "PIN" or spare is None or spare.cluster != tie.cluster \
                    or level.macros[level.master(inst)].pins.get(other[1]) != "INPUT":
                strays.append(f"{net} reaches {pin_text(other)}")
        faults += strays[:1]
    check.rule(f"spare_ties_{name}", ties and not faults,
               f"{len(ties) - len(faults)} of {len(ties)} tie nets named for their clusters and holding only"
               f" their own cluster's spare inputs, {loads} in all" + first(faults))


def check_flops(check, level):
    name = level.level
    flops = level.role("flop")
    asyncs = level.role("async")

    wrong = []
    for flop in flops + asyncs:
        tied = {} if flop.name in level.used else {"D": f"{flop.cluster}_low"}
        if flop.role == "async":
            tied.update({"SETN": f"{flop.cluster}_high", "RESETN": f"{flop.cluster}_high"})
        astray = [f"{flop.name}/{pin} on {level.net(flop.name, pin) or 'no net'}"
                  for pin, net in tied.items() if level.net(flop.name, pin) != net]
        wrong += astray[:1]
    check.rule(f"spare_flop_inputs_{name}", flops and not wrong,
               f"{len(flops) + len(asyncs) - len(wrong)} of {len(flops) + len(asyncs)} flops with D on tie_lo"
               f" where unused, and SETN and RESETN on tie_hi where asynchronous" + first(wrong))

    wrong = []
    clocks = Counter()
    for flop in flops + asyncs:
        clock = CLUSTER_CLOCKS.get((name, flop.region, flop.index), CLOCK)
        net = level.net(flop.name, "CLK")
        root = level.netlist.clock_root(flop.name) if net and not level.is_tie_net(net) else None
        clocks[root or "no clock"] += 1
        if root != clock:
            wrong.append(f"{flop.name} on {root or net or 'no net'}, not {clock}")
    check.rule(f"spare_flop_clocks_{name}", flops and not wrong,
               f"{len(flops) + len(asyncs) - len(wrong)} of {len(flops) + len(asyncs)} flops on their planned clock ("
               + (", ".join(f"{c} {n}" for c, n in sorted(clocks.items())) or "none") + ")" + first(wrong))

    wrong = []
    for flop in flops:
        faults = []
        enable = level.net(flop.name, "SE")
        if enable is None or level.is_tie_net(enable) or level.port_through_repeaters(enable) != SCAN_ENABLE:
            faults.append(f"{flop.name}/SE on {enable or 'no net'}, not {SCAN_ENABLE}")
        if level.scan_source(level.net(flop.name, "SI")) is None:
            faults.append(f"{flop.name}/SI on {level.net(flop.name, 'SI') or 'no net'}, not stitched")
        sinks, others = level.scan_sinks(flop.name)
        if flop.name in level.used:
            others = []
        if len(sinks) != 1 or others:
            faults.append(f"{flop.name}/QN reaches {len(sinks)} scan inputs"
                          + (f" and {pin_text(others[0])}" if others else ""))
        wrong += faults[:1]
    check.rule(f"spare_scan_chain_{name}", flops and not wrong,
               f"{len(flops) - len(wrong)} of {len(flops)} scan flops with SE from {SCAN_ENABLE},"
               f" SI from the chain and QN to one scan input (and the logic, where used)" + first(wrong))

    loaded = []
    for flop in asyncs:
        net = level.net(flop.name, "QN")
        others = [p for p in level.design.nets.get(net, []) if p != (flop.name, "QN")] if net else []
        if others:
            loaded.append(f"{flop.name}/QN drives {pin_text(others[0])}")
    expected = sum(count * asyncs for count, _, asyncs in PLAN[name].values())
    check.rule(f"spare_async_outputs_{name}", len(asyncs) == expected and not loaded,
               f"{len(asyncs)} of {expected} asynchronous flops, {len(asyncs) - len(loaded)} with QN unloaded"
               + first(loaded))


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def report_level(level):
    title = f"{'Bank' if level.level == 'bank' else 'Top'} (``{LEVEL_NAMES[level.level]}``)"
    lines = [title, "-" * len(title), ""]
    regions = PLAN[level.level]
    by_region = {}
    for inst in level.found:
        by_region.setdefault(cluster_of(inst, regions), []).append(inst)
    rows = []
    names = list(regions) + sorted({r for r, _ in by_region} - set(regions))
    for region in names:
        cells = [n for (r, _), members in by_region.items() if r == region for n in members]
        clusters = len({k for r, k in by_region if r == region})
        rows.append([f"``{region}``", clusters, len(cells), sum(n in level.used for n in cells),
                     sum(level.master(n).startswith(SCAN_FLOP + "_") for n in cells),
                     sum(level.master(n).startswith(ASYNC_FLOP + "_") for n in cells),
                     f"{level.area(cells):.2f}"])
    rows.append(["total", sum(r[1] for r in rows), sum(r[2] for r in rows), sum(r[3] for r in rows),
                 sum(r[4] for r in rows), sum(r[5] for r in rows), f"{level.area(level.found):.2f}"])
    lines += table("Spare clusters by region",
                   ["region", "clusters", "cells", "used", "scan flops", "asynchronous flops", "area (um2)"], rows)

    total = len(level.cells)
    masters = Counter(level.master(n) for n in level.found)
    rows = [[f"``{m}``", c, f"{level.area([n for n in level.found if level.master(n) == m]):.2f}",
             f"{100 * c / total:.3f}"] for m, c in sorted(masters.items())]
    rows.append(["total", len(level.found), f"{level.area(level.found):.2f}", f"{100 * len(level.found) / total:.2f}"])
    lines += table(f"Spare cells by master, against {total:,} standard cells (taps and fill aside)",
                   ["cell", "spares", "area (um2)", "share of standard cells (%)"], rows)
    return lines


def write_report(path, levels):
    final = all(Path(level.path).stem in ("final", "eco") for level in levels)
    kind = ("final " if final else "") + ("layouts" if len(levels) > 1 else "layout")
    whole = "both levels" if len(levels) > 1 else f"the {levels[0].level}"
    files = " and ".join(f"``{level.path}``" for level in levels)
    opening = f"This inventory was generated by scripts/check_spares.py from the {kind} of {whole}, {files}."
    lines = ["Spare cell inventory", "====================", "", *textwrap.wrap(opening, 78), ""]
    for level in levels:
        lines += report_level(level)
    Path(path).write_text("\n".join(lines))


def read_used(path):
    names = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            names.append(line)
    if not names:
        raise SystemExit(f"no spare named in {path}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-def")
    parser.add_argument("--top-def")
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's LEFs, the SRAMs' and the bank's abstract")
    parser.add_argument("--top-used", help="the spares of the top that an ECO took, one a line")
    parser.add_argument("--report")
    args = parser.parse_args()

    check = Checker()
    paths = [(level, path) for level, path in (("bank", args.bank_def), ("top", args.top_def)) if path]
    missing = [p for p in [p for _, p in paths] + args.lef + ([args.top_used] if args.top_used else [])
               if not Path(p).is_file()]
    if not paths or missing:
        print(f"FAIL spare_inputs: {'no ' + missing[0] if missing else 'neither --bank-def nor --top-def given'}")
        print("check_spares: FAIL (1 rules failed)")
        return 1

    levels = []
    try:
        macros, _ = read_lef(args.lef)
        used = {"top": read_used(args.top_used) if args.top_used else []}
        for level, path in paths:
            levels.append(Level(level, path, macros, used.get(level, [])))
            check_read(check, levels[-1])
            if levels[-1].used:
                check_used(check, levels[-1])
            check_inventory(check, levels[-1])
            check_gates(check, levels[-1])
            check_ties(check, levels[-1])
            check_flops(check, levels[-1])
        if args.report:
            write_report(args.report, levels)
    except (Exception, SystemExit) as error:
        check.rule("spare_read", False, f"{type(error).__name__} {error}")
    print(f"check_spares: {'FAIL' if check.failed else 'PASS'}"
          + (f" ({check.failed} rules failed)" if check.failed else ""))
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
