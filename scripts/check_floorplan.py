#!/usr/bin/env python3

import argparse
import math
import re
import sys

UTILIZATION = 0.54
UTILIZATION_CEILING = 0.70
SRAM_FACING = 10.0
CHANNEL_MAX = 12.0
TOP_LAYER = {"bank": 6, "top": 7}
TOP_SUPPLY_LAYER = {"bank": 6, "top": 9}
SRAMS = ("fakeram_256x128", "fakeregfile_32x46")
EDGE_TOLERANCE = 1.0


class Macro:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pins = {}
        self.pin_boxes = []


def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        macro = None
        pin = None
        site = None
        layer = ""
        with open(path) as text:
            for line in text:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "SITE" and macro is None:
                    site = words[1]
                elif words[0] == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    if site and words[0] == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif site and words[0] == "END" and words[1:] == [site]:
                        site = None
                elif words[0] == "SIZE":
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif words[0] == "CLASS" and pin is None:
                    macro.kind = " ".join(words[1:])
                elif words[0] == "PIN":
                    pin = words[1]
                    macro.pins[pin] = "INPUT"
                elif pin and words[0] == "DIRECTION":
                    macro.pins[pin] = words[1]
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and words[0] == "RECT" and macro.pins[pin] != "INOUT":
                    macro.pin_boxes.append((layer, *map(float, words[1:5])))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                    macro = None
    return macros, sites


class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.rows = []
        self.components = {}
        self.status = {}
        self.pins = {}
        self.nets = {}
        self.routed_layers = set()
        self.supply_layers = set()
        self.declared = {}
        self.ended = False


def statements(lines):
    buffer = []
    for line in lines:
        if line.startswith("END ") and not buffer:
            yield line
            continue
        buffer.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path):
    design = Design()
    with open(path) as text:
        lines = text.read().splitlines()
    section = None
    for statement in statements(lines):
        words = statement.split()
        if not words:
            continue
        head = words[0]
        if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = head
            design.declared[head] = words[1] if len(words) > 1 else None
            continue
        if head == "END":
            section = None
            if words[1:2] == ["DESIGN"]:
                design.ended = True
            continue
        if section is None:
            if head == "UNITS":
                design.units = float(words[3])
            elif head == "DIEAREA":
                numbers = [float(w) / design.units for w in words if re.fullmatch(r"-?\d+", w)]
                design.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif head == "ROW":
                x, y = float(words[3]) / design.units, float(words[4]) / design.units
                count, step = int(words[7]), float(words[11]) / design.units
                design.rows.append((words[2], x, y, count, step))
            continue
        if head != "-":
            continue
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if place:
                design.components[name] = (words[2], float(place.group(2)) / design.units,
                                           float(place.group(3)) / design.units, place.group(4))
                design.status[name] = place.group(1)
            else:
                design.components[name] = (words[2], None, None, None)
                design.status[name] = "UNPLACED" if "UNPLACED" in words else None
        elif section == "PINS":
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            layer = re.search(r"\+ LAYER (\w+)", statement)
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            design.pins[name] = (
                float(place.group(2)) / design.units if place else None,
                float(place.group(3)) / design.units if place else None,
                layer.group(1) if layer else None,
                "SPECIAL" in words,
                direction.group(1) if direction else None,
            )
        elif section == "NETS":
            design.nets[name] = [(a.replace("\\", ""), b.replace("\\", ""))
                                 for a, b in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
            design.routed_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
        elif section == "SPECIALNETS":
            design.supply_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
    return design


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*set (\w+) (.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def placed_box(component, macros):
    master, x, y, orient = component
    macro = macros[master]
    if orient in ("E", "W", "FE", "FW"):
        return (x, y, x + macro.height, y + macro.width)
    return (x, y, x + macro.width, y + macro.height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


class Checker:
    def __init__(self):
        self.failed = 0

    def rule(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def core_box(design, sites):
    if not design.rows:
        raise SystemExit("check_floorplan: the DEF has no rows")
    x0 = min(r[1] for r in design.rows)
    y0 = min(r[2] for r in design.rows)
    x1 = max(r[1] + r[3] * r[4] for r in design.rows)
    y1 = max(r[2] + sites[r[0]][1] for r in design.rows)
    return (x0, y0, x1, y1)


def cells_and_macros(design, macros):
    cells = []
    blocks = []
    for name, component in design.components.items():
        master = macros.get(component[0])
        if master is None:
            raise SystemExit(f"check_floorplan: no LEF for {component[0]}")
        if master.kind.startswith("BLOCK"):
            blocks.append(name)
        elif master.kind.startswith("CORE") and "WELLTAP" not in master.kind and "SPACER" not in master.kind:
            cells.append(name)
    return cells, blocks


def check_keepouts(check, design, macros, cells, blocks, halo_x, halo_y):
    blocked = []
    for block in blocks:
        box = placed_box(design.components[block], macros)
        blocked.append((box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y))
    intruders = [c for c in cells if any(overlap(placed_box(design.components[c], macros), b) for b in blocked)]
    check.rule("keep-outs", not intruders,
               f"{len(intruders)} cells within {halo_x} x {halo_y} um of a macro"
               + (f", first {intruders[0]}" if intruders else ""))


def pin_edge(design, name):
    x, y = design.pins[name][:2]
    x0, y0, x1, y1 = design.die
    if x is None:
        return "unplaced"
    if abs(x - x0) < EDGE_TOLERANCE:
        return "west"
    if abs(x - x1) < EDGE_TOLERANCE:
        return "east"
    if abs(y - y0) < EDGE_TOLERANCE:
        return "south"
    if abs(y - y1) < EDGE_TOLERANCE:
        return "north"
    return "inside"


def check_layers(check, level, design):
    limit = TOP_LAYER[level]
    pin_layers = {p[2] for p in design.pins.values() if not p[3]}
    high = sorted(l for l in pin_layers | design.routed_layers if (layer_number(l) or 99) > limit)
    check.rule("signal layers", not high, f"pins and routes up to M{limit}" + (f", found {high}" if high else ""))
    supply_limit = TOP_SUPPLY_LAYER[level]
    high = sorted(l for l in design.supply_layers if (layer_number(l) or 99) > supply_limit)
    check.rule("supply layers", not high and design.supply_layers,
               f"grid up to M{supply_limit}, found {sorted(design.supply_layers)}")


class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        for net, pins in design.nets.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net

    def master(self, inst):
        return self.design.components[inst][0]

    def direction(self, inst, pin):
        if inst == "PIN":
            port = self.design.pins.get(pin)
            return "OUTPUT" if port and port[4] == "INPUT" else "INPUT"
        return self.macros[self.master(inst)].pins.get(pin, "INPUT")

    def driver(self, net):
        for inst, pin in self.design.nets.get(net, []):
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def loads(self, net):
        return [(i, p) for i, p in self.design.nets.get(net, []) if i != "PIN" and self.direction(i, p) == "INPUT"]

    def clock_root(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            found = self.driver(net) if net else None
            if found is None:
                return None
            driver, pin = found
            if driver == "PIN":
                return pin
            inputs = [p for p in ("A", "CLK") if (driver, p) in self.net_of]
            if not inputs:
                return None
            net = self.net_of[(driver, inputs[0])]
        return None

    def sole_successor(self, inst):
        net = self.net_of.get((inst, "QN"))
        for _ in range(2):
            if net is None or any(i == "PIN" for i, _ in self.design.nets[net]):
                return None
            loads = [(i, p) for i, p in self.loads(net) if p != "SI"]
            if len(loads) != 1:
                return None
            load, pin = loads[0]
            master = self.master(load)
            if master.startswith("SDFH") and pin == "D":
                return load
            if not re.match(r"(INV|BUF)", master):
                return None
            net = self.net_of.get((load, "Y"))
        return None

    def through_buffers(self, net):
        nets = []
        pending = [net]
        while pending and len(nets) < 100000:
            net = pending.pop()
            if net is None or net in nets:
                continue
            nets.append(net)
            for load, _ in self.loads(net):
                if re.match(r"(BUF|INV|HB)", self.master(load)):
                    pending.append(self.net_of.get((load, "Y")))
        return nets

    def chain(self, start, end):
        order = []
        net = self.net_of.get(start)
        for _ in range(1000000):
            nets = self.through_buffers(net)
            if any(end in self.design.nets.get(n, []) for n in nets):
                return order, None
            flops = [(i, p) for n in nets for i, p in self.loads(n) if p == "SI"]
            if len(flops) != 1:
                return order, f"{len(flops)} scan inputs after {order[-1] if order else pin_name(start)}"
            order.append(flops[0][0])
            net = self.net_of.get((flops[0][0], "QN"))
        return order, "chain does not end"


def pin_name(pin):
    return pin[1] if pin[0] == "PIN" else "/".join(pin)


def check_chains(check, design, macros, chains):
    netlist = Netlist(design, macros)
    flops = {n for n, c in design.components.items() if c[0].startswith("SDFH")}
    seen = set()
    for start, end, clock in chains:
        order, error = netlist.chain(start, end)
        if error:
            check.rule(f"chain {pin_name(start)}", False, error)
            continue
        foreign = [f for f in order if netlist.clock_root(f) != clock]
        split = [f for f in order[:-1] if netlist.sole_successor(f) not in (None, order[order.index(f) + 1])]
        if order and netlist.sole_successor(order[-1]):
            split.append(order[-1])
        check.rule(f"chain {pin_name(start)}", order and not foreign and not split,
                   f"{len(order)} flops to {pin_name(end)}, {len(foreign)} not on {clock},"
                   f" {len(split)} first stages not followed by their next stage")
        seen.update(order)
    missing = flops - seen
    check.rule("chains cover every scan flop", not missing,
               f"{len(flops)} scan flops, {len(missing)} on no chain"
               + (f", first {sorted(missing)[0]}" if missing else ""))


def check_bank(check, design, macros, sites, settings):
    cells, blocks = cells_and_macros(design, macros)
    core = core_box(design, sites)
    target = float(settings.get("core_utilization", "nan"))
    check.rule("utilization setting", math.isclose(target, UTILIZATION), f"core_utilization {target}, target {UTILIZATION}")
    area = sum(macros[design.components[n][0]].width * macros[design.components[n][0]].height for n in cells + blocks)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    check.rule("placed utilization", UTILIZATION - 0.01 <= utilization <= UTILIZATION_CEILING,
               f"{100 * utilization:.1f}% of the core, between {100 * UTILIZATION - 1:.0f} and {100 * UTILIZATION_CEILING:.0f}%")
    halo = float(settings.get("macro_halo", "nan"))
    check_keepouts(check, design, macros, cells, blocks, halo, halo)

    srams = [b for b in blocks if design.components[b][0] in SRAMS]
    check.rule("SRAM count", len(srams) == 8, f"{len(srams)} SRAMs")
    blind = []
    for sram in srams:
        master, x, y, orient = design.components[sram]
        macro = macros[master]
        left = all(box[1] < macro.width / 2 for box in macro.pin_boxes)
        right = all(box[3] > macro.width / 2 for box in macro.pin_boxes)
        if not macro.pin_boxes or left == right:
            blind.append(f"{sram} (pins on no single side edge)")
            continue
        mirrored = orient in ("FN", "S")
        faces_west = left != mirrored
        box = placed_box(design.components[sram], macros)
        strip = (box[0] - SRAM_FACING, box[1], box[0], box[3]) if faces_west else (box[2], box[1], box[2] + SRAM_FACING, box[3])
        inside = strip[0] >= core[0] - 1e-6 and strip[2] <= core[2] + 1e-6
        blocked = [b for b in blocks if b != sram and overlap(placed_box(design.components[b], macros), strip)]
        if not inside or blocked:
            blind.append(f"{sram} ({'faces ' + blocked[0] if blocked else 'faces the core edge'})")
    check.rule("SRAM pin edges face cells", not blind,
               f"{SRAM_FACING} um of rows beside every pin edge" + (f", not {blind[0]}" if blind else ""))

    signal = [p for p, v in design.pins.items() if not v[3]]
    wrong = [p for p in signal if pin_edge(design, p) != "east"]
    check.rule("pin sides", signal and not wrong,
               f"{len(signal)} pins on the east edge" + (f", {len(wrong)} elsewhere, first {wrong[0]}" if wrong else ""))
    check_layers(check, "bank", design)
    check_chains(check, design, macros, [(("PIN", "scan_in"), ("PIN", "scan_out"), "clk")])


def bank_index(name):
    match = re.match(r"g_bank\[(\d+)\]\.u_bank$", name)
    return int(match.group(1)) if match else None


def check_top(check, design, macros, sites, settings):
    cells, blocks = cells_and_macros(design, macros)
    banks = {bank_index(b): b for b in blocks if design.components[b][0] == "rmc_bank"}
    check.rule("banks", sorted(banks) == list(range(8)), f"generate indices {sorted(k for k in banks if k is not None)}")
    if sorted(banks) != list(range(8)):
        return
    boxes = {b: placed_box(design.components[banks[b]], macros) for b in banks}
    wrong = []
    for b in range(8):
        orient = design.components[banks[b]][3]
        expected = "N" if b < 4 else "FN"
        if orient != expected:
            wrong.append(f"g_bank[{b}] {orient}, not {expected}")
    west = max(boxes[b][2] for b in range(4))
    east = min(boxes[b][0] for b in range(4, 8))
    if west > east:
        wrong.append("west column overlaps the east column")
    for column in (range(4), range(4, 8)):
        ys = [boxes[b][1] for b in column]
        if ys != sorted(ys):
            wrong.append(f"banks {list(column)} not south to north")
    check.rule("bank orientation", not wrong, "west banks R0, east banks MY, rows south to north" + (f", {wrong[0]}" if wrong else ""))

    gaps = []
    for column in (range(4), range(4, 8)):
        for lower, upper in zip(list(column)[:-1], list(column)[1:]):
            gaps.append(boxes[upper][1] - boxes[lower][3])
    setting = float(settings.get("bank_channel", "nan"))
    check.rule("channels", all(0 < g <= CHANNEL_MAX for g in gaps) and setting <= CHANNEL_MAX,
               f"largest {max(gaps):.3f} um, setting {setting} um, limit {CHANNEL_MAX} um")

    check_keepouts(check, design, macros, cells, blocks,
                   float(settings.get("bank_halo_x", "nan")), float(settings.get("bank_halo_y", "nan")))

    south_band_top = min(box[1] for box in boxes.values())
    centre = (design.die[0] + design.die[2]) / 2
    rules = [
        (r"sm_", lambda p, e: e == "south"),
        (r"link_", lambda p, e: e == "north"),
        (r"reg_", lambda p, e: e == "west" and design.pins[p][1] < south_band_top),
        (r"(scan_|test_mode)", lambda p, e: e == "east" and design.pins[p][1] < south_band_top),
        (r"clk$", lambda p, e: e == "south" and abs(design.pins[p][0] - centre) < 5.0),
        (r"rst_n$", lambda p, e: e == "south"),
    ]
    wrong = []
    signal = [p for p, v in design.pins.items() if not v[3]]
    for pin in signal:
        rule = next((r for pattern, r in rules if re.match(pattern, pin)), None)
        if rule is None or not rule(pin, pin_edge(design, pin)):
            wrong.append(pin)
    check.rule("pin sides", signal and not wrong,
               f"{len(signal)} pins by interface" + (f", {len(wrong)} misplaced, first {wrong[0]}" if wrong else ""))

    layers = settings.get("signal_layers", "")
    check.rule("routing layer setting", layers.endswith("M7"), f"signal_layers {layers}")
    check_layers(check, "top", design)

    # Chains 0 to 7 enter their banks straight from their ports, and run from
    # the bank's output through a segment of clk flops to their ports.
    netlist = Netlist(design, macros)
    broken = []
    for b in range(8):
        scan_in = netlist.through_buffers(netlist.net_of.get(("PIN", f"scan_in[{b}]")))
        if not any((banks[b], "scan_in") in design.nets.get(n, []) for n in scan_in):
            broken.append(f"scan_in[{b}]")
    check.rule("bank chains", not broken, "scan_in[0] to [7] drive banks 0 to 7" + (f", broken at {broken[0]}" if broken else ""))
    chains = [((banks[b], "scan_out"), ("PIN", f"scan_out[{b}]"), "clk") for b in range(8)]
    chains += [(("PIN", "scan_in[8]"), ("PIN", "scan_out[8]"), "clk"), (("PIN", "scan_in[9]"), ("PIN", "scan_out[9]"), "reg_clk")]
    check_chains(check, design, macros, chains)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("bank", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    macros, sites = read_lef(args.lef)
    design = read_def(args.def_file)
    settings = read_settings(args.settings)
    check = Checker()
    if args.level == "bank":
        check_bank(check, design, macros, sites, settings)
    else:
        check_top(check, design, macros, sites, settings)
    print(f"check_floorplan {args.level}: {'FAIL' if check.failed else 'PASS'} ({check.failed} rules failed)")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
