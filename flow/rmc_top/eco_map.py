#!/usr/bin/env python3
"""Maps release 1.4's per-peer cache enable onto the spare cells of release 1.3.

Reads the base layout's netlist and DEF, places the change's gates on spares
by the length of the nets that they make, and writes the change list for the
physical stage, the ECO netlist, the list of spares used and the record of
spares used and nets made, cut and joined.
"""

import argparse
import collections
import random
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "H", "L"}
BUFFERS = re.compile(r"^(BUFx|HB\dx)")

AOI21 = "AOI21xp33_ASAP7_75t_R"
AOI22 = "AOI22xp33_ASAP7_75t_R"
OAI21 = "OAI21xp33_ASAP7_75t_R"
OAI22 = "OAI22xp33_ASAP7_75t_R"
NAND2 = "NAND2xp5_ASAP7_75t_R"
NOR2 = "NOR2xp33_ASAP7_75t_R"
INV = "INVx1_ASAP7_75t_R"
BUF2 = "BUFx2_ASAP7_75t_R"
BUF4 = "BUFx4f_ASAP7_75t_R"
FLOP = "SDFHx1_ASAP7_75t_R"

# the spares that can serve each role, with their pins for its inputs
ROLES = {
    "mux": {AOI22: lambda s, sn, one, zero: {"A1": s, "A2": one, "B1": sn, "B2": zero},
            OAI22: lambda s, sn, one, zero: {"A1": one, "A2": sn, "B1": zero, "B2": s}},
    "oai22": {OAI22: lambda a1, a2, b1, b2: {"A1": a1, "A2": a2, "B1": b1, "B2": b2}},
    "nand2": {NAND2: lambda a, b: {"A": a, "B": b},
              OAI21: lambda a, b: {"A1": a, "A2": a, "B": b}},
    "nor2": {NOR2: lambda a, b: {"A": a, "B": b},
             AOI21: lambda a, b: {"A1": a, "A2": a, "B": b}},
    "inv": {INV: lambda a: {"A": a},
            NAND2: lambda a: {"A": a, "B": a},
            NOR2: lambda a: {"A": a, "B": a}},
    "buffer": {BUF4: lambda a: {"A": a}},
    "repeater": {BUF4: lambda a: {"A": a}, BUF2: lambda a: {"A": a}},
    "flop": {FLOP: lambda d: {"D": d}},
}

# wire that a driver takes at SS before its slew reaches the limit (plan,
# section Spare cells), in um
REACH = [("BUFx4f", 170), ("BUFx4", 170), ("BUFx5", 170), ("BUFx6", 170), ("BUFx3", 140),
         ("INVx1", 110), ("BUFx2", 110), ("SDFH", 60), ("xp5", 75), ("xp67", 75), ("HB", 60), ("xp33", 40)]


def reach(master):
    for key, length in REACH:
        if key in master:
            return length
    return 40


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        start = self.text.index("module rmc_top")
        self.body_start = start
        self.cells = {}
        self.spans = {}
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for match in pattern.finditer(self.text, start):
            master, name, pins = match.groups()
            if master in ("input", "output", "wire", "module", "assign", "inout"):
                continue
            name = name.lstrip("\\")
            connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
            self.cells[name] = (master, connections)
            self.spans[name] = match.span(3)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if not net:
                    continue
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def net(self, inst, pin):
        if inst not in self.cells:
            sys.exit(f"eco_map: no instance {inst}")
        net = self.cells[inst][1].get(pin, "")
        if not net:
            sys.exit(f"eco_map: {inst}/{pin} is on no net")
        return net

    def before_buffers(self, net):
        """The net behind a chain of buffers and delay cells."""
        while net in self.driver:
            inst, _ = self.driver[net]
            master = self.cells[inst][0]
            if not BUFFERS.match(master):
                break
            net = self.cells[inst][1]["A"]
        return net


def read_pins(path, names):
    """Places of the named ports, in um."""
    pins = {}
    current = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("END PINS"):
                break
            match = re.match(r"^\s*- (\S+) \+ NET", line)
            if match:
                current = match.group(1)
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match and current in names:
                pins[current] = (int(match.group(1)) / 1000, int(match.group(2)) / 1000)
    return pins


def read_places(path, names):
    places = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \)")
    with open(path) as lines:
        for line in lines:
            if line.startswith("END COMPONENTS"):
                break
            match = pattern.match(line.replace("\\[", "[").replace("\\]", "]"))
            if match and (match.group(1) in names or match.group(1).startswith("spare_")):
                places[match.group(1)] = (match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    return places


class Change:
    """The logic of release 1.4 that the base lacks, gate by gate."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.gates = collections.OrderedDict()   # name -> [role, inputs, output, weight]
        self.clusters = {}                       # name -> clusters that it may take spares from
        self.joins = []                          # (base instance, pin, new net)
        self.area = None

    def gate(self, name, role, inputs, output=None, weight=1):
        output = output or f"eco_{name}"
        self.gates[name] = [role, list(inputs), output, weight]
        if self.area:
            self.clusters[name] = self.area
        return output

    def join(self, inst, pin, net):
        self.joins.append((inst, pin, net))


def describe(netlist, halves):
    change = Change(netlist)
    net = netlist.net
    groups = [range(0, 4), range(4, 8)] if halves else [range(8)]

    # the flops of both registers, and the bank route first, since its
    # paths have the least time
    held_n = [change.gate(f"hold_flop_{peer}", "flop", [f"eco_hold_next_{peer}"], output=f"@hold_flop_{peer}")
              for peer in range(8)]
    enable = [change.gate(f"peer_flop_{peer}", "flop", [f"eco_peer_next_{peer}"], output=f"@peer_flop_{peer}")
              for peer in range(8)]

    # bank route: a channel's load is cached only if the cache and its peer
    # are enabled. Each peer's enable is taken with the cache's ahead of the
    # select (inverted), so that three inverting levels give the term that
    # replaces the cache enable at the NOR2 ahead of uncached_q. The select
    # bits are taken ahead of the hold buffers of source_q.
    cache_enable = change.gate("cache_enable", "inv", [net("_37688_", "B2")])
    cached_n = [change.gate(f"cached_n_{peer}", "nand2", [enable[peer], cache_enable]) for peer in range(8)]
    change.area = ["route_0", "route_1", "regs_1"]
    for channel in range(2):
        address = [netlist.before_buffers(net(f"u_route.source_q[{3 * channel + bit}]$_DFF_P_", "D"))
                   for bit in range(3)]
        level = cached_n
        for depth in range(3):
            pairs = len(level) // 2
            copies = 2 if pairs > 2 and halves else 1
            selects = []
            for copy in range(copies):
                select_n = change.gate(f"source_n_{channel}_{depth}_{copy}", "inv", [address[depth]], weight=3)
                selects.append((change.gate(f"source_{channel}_{depth}_{copy}", "inv", [select_n], weight=3),
                                select_n))
            level = [change.gate(f"peer_select_{channel}_{depth}_{pair}", "mux",
                                 [*selects[pair * copies // pairs], level[2 * pair + 1], level[2 * pair]], weight=3)
                     for pair in range(pairs)]
        change.join(f"_3596{8 + channel}_", "B", level[0])
    change.area = None

    # read-back: the inverted read value of bits [15:8], which the gate ahead
    # of core_rdata_q takes on an access (A1 of an OAI22, or B of an OAI21
    # where synthesis took the access into it), is cleared on an access to
    # CONTROL where the peer is enabled
    access = net("_27980_", "B1")
    control_n = change.gate("control_n", "nand2", [net("_37682_", "Y"), access], weight=2)
    for half, peers in enumerate(groups):
        control = change.gate(f"control_{half}", "inv", [control_n], weight=2)
        for peer in peers:
            flop = f"u_regs.core_rdata_q[{8 + peer}]$_DFFE_PP_"
            select = netlist.driver[net(flop, "D")][0]
            pin = {"OAI22": "A1", "OAI21": "B"}.get(netlist.cells[select][0][:5])
            if pin is None:
                sys.exit(f"eco_map: {select} ahead of {flop} is no OAI22 or OAI21")
            shown_n = change.gate(f"read_shown_n_{peer}", "nand2", [control, enable[peer]], weight=2)
            kept = change.gate(f"read_kept_{peer}", "nand2", [net(select, pin), shown_n], weight=2)
            change.join(select, pin, change.gate(f"read_value_n_{peer}", "inv", [kept], weight=2))

    # CONTROL[15:8], on clk, kept as disables
    # keep_n, from the gates of CONTROL bit 0, is low only on a write or a
    # reset, and reset is the synchronized core reset.
    keep_n = net("_37684_", "Y")
    reset = net("_37684_", "B")
    for half, peers in enumerate(groups):
        write_or_reset = change.gate(f"write_or_reset_{half}", "inv", [keep_n], weight=2)
        write_n = change.gate(f"write_n_{half}", "inv", [change.gate(f"write_{half}", "nor2", [keep_n, reset],
                                                                        weight=2)], weight=2)
        for peer in peers:
            change.gate(f"peer_next_{peer}", "oai22", [held_n[peer], write_n, enable[peer], write_or_reset],
                        output=f"eco_peer_next_{peer}", weight=2)

    # held write data, on reg_clk
    # The AO32 that holds CONTROL bit 0 selects reg_wdata[0] on start (B2)
    # and keeps the bit otherwise (A1). The muxes take their own copy of the
    # selects, and each write data bit a repeater on its way in.
    start = net("_37721_", "B2")
    start_n = net("_37721_", "A1")
    for half, peers in enumerate(groups):
        start_copy = change.gate(f"hold_start_{half}", "inv", [start_n])
        start_n_copy = change.gate(f"hold_start_n_{half}", "inv", [start])
        for peer in peers:
            port = change.gate(f"wdata_{peer}", "buffer", [f"reg_wdata[{8 + peer}]"])
            wdata = change.gate(f"wdata_repeater_{peer}", "repeater", [port])
            change.gate(f"hold_next_{peer}", "mux", [start_copy, start_n_copy, wdata, held_n[peer]],
                        output=f"eco_hold_next_{peer}")

    return change


class Layout:
    """Places the change's gates on spares by the nets' half perimeters."""

    def __init__(self, change, places, netlist, pins, seed=1):
        self.change = change
        self.places = places
        self.netlist = netlist
        self.pins = pins
        self.random = random.Random(seed)
        self.spares = {}
        for name, (master, x, y) in places.items():
            if name.startswith("spare_") and any(master in masters for masters in ROLES.values()):
                self.spares[name] = (master, x, y)
        self.clock_of = {}
        for name, (master, _, _) in self.spares.items():
            if master == FLOP:
                clock = netlist.cells[name][1]["CLK"]
                self.clock_of[name] = "reg_clk" if clock.endswith("reg_clk") else "clk"
        self.at = {}
        self.build_nets()

    def build_nets(self):
        gates = self.change.gates
        self.nets = collections.defaultdict(lambda: {"driver": None, "loads": [], "weight": 1})
        for name, (role, inputs, output, weight) in gates.items():
            self.nets[output]["driver"] = ("gate", name)
            self.nets[output]["weight"] = max(self.nets[output]["weight"], weight)
            for item in inputs:
                self.nets[item]["loads"].append(("gate", name))
                self.nets[item]["weight"] = max(self.nets[item]["weight"], weight)
        for inst, pin, net in self.change.joins:
            self.nets[net]["loads"].append(("fixed", self.places[inst][1:], self.places[inst][0]))
        for signal, net in self.nets.items():
            if net["driver"] is None:
                if signal in self.pins:
                    net["driver"] = ("fixed", self.pins[signal], BUF2)
                else:
                    inst = self.netlist.driver[signal][0]
                    net["driver"] = ("fixed", self.places[inst][1:], self.places[inst][0])
        self.of_gate = collections.defaultdict(set)
        for signal, net in self.nets.items():
            for end in [net["driver"]] + net["loads"]:
                if end[0] == "gate":
                    self.of_gate[end[1]].add(signal)

    def fits(self, name, spare):
        role = self.change.gates[name][0]
        master = self.spares[spare][0]
        if master not in ROLES[role]:
            return False
        clusters = self.change.clusters.get(name)
        if clusters and not any(spare.startswith(f"spare_{cluster}_") for cluster in clusters):
            return False
        if role == "flop":
            wanted = "reg_clk" if name.startswith("hold") else "clk"
            if self.clock_of[spare] != wanted:
                return False
        return True

    def point(self, end):
        if end[0] == "fixed":
            return end[1], end[2]
        spare = self.at.get(end[1])
        if spare is None:
            return None, None
        master, x, y = self.spares[spare]
        return (x, y), master

    def span(self, signal):
        net = self.nets[signal]
        driver, master = self.point(net["driver"])
        points = [p for p, _ in map(self.point, net["loads"]) if p] + ([driver] if driver else [])
        if len(points) < 2:
            return 0.0, master
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return max(xs) - min(xs) + max(ys) - min(ys), master

    def cost(self, signal):
        length, master = self.span(signal)
        over = max(0.0, length - 0.9 * reach(master)) if master else 0.0
        return self.nets[signal]["weight"] * (length + 100 * over)

    def total(self, signals):
        return sum(self.cost(signal) for signal in signals)

    def centre(self, name):
        points = []
        for signal in self.of_gate[name]:
            net = self.nets[signal]
            for end in [net["driver"]] + net["loads"]:
                if end != ("gate", name):
                    point, _ = self.point(end)
                    if point:
                        points.append(point)
        if not points:
            return None
        return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)

    def run(self, rounds=150000):
        gates = list(self.change.gates)
        fitting = {name: [s for s in sorted(self.spares) if self.fits(name, s)] for name in gates}
        held_by = {spare: name for name, spare in self.at.items()}
        # first fit, in the given order, for gates not yet placed
        for name in gates:
            if name in self.at:
                continue
            best = None
            for spare in fitting[name]:
                if spare in held_by:
                    continue
                self.at[name] = spare
                cost = self.total(self.of_gate[name])
                if best is None or cost < best[0]:
                    best = (cost, spare)
            if best is None:
                sys.exit(f"eco_map: no spare left for {name} ({self.change.gates[name][0]})")
            self.at[name] = best[1]
            held_by[best[1]] = name

        # annealing by moves and swaps towards the middle of each gate's nets
        start = 20.0
        for step in range(rounds):
            temperature = max(0.05, start * (1 - step / rounds))
            name = self.random.choice(gates)
            centre = self.centre(name)
            if centre is None:
                continue
            near = sorted(fitting[name], key=lambda s: abs(self.spares[s][1] - centre[0])
                          + abs(self.spares[s][2] - centre[1]))[:12]
            target = self.random.choice(near)
            old = self.at[name]
            if target == old:
                continue
            holder = held_by.get(target)
            if holder is not None and not self.fits(holder, old):
                continue
            touched = self.of_gate[name] | (self.of_gate[holder] if holder else set())
            before = self.total(touched)
            self.at[name] = target
            if holder:
                self.at[holder] = old
            delta = self.total(touched) - before
            if delta > 0 and self.random.random() >= pow(2.718281828, -delta / temperature):
                self.at[name] = old
                if holder:
                    self.at[holder] = target
                continue
            held_by[target] = name
            if holder:
                held_by[old] = holder
            else:
                del held_by[old]
        return {name: (spare, self.spares[spare][0]) for name, spare in self.at.items()}

    def long_nets(self):
        rows = []
        for signal in self.nets:
            length, master = self.span(signal)
            rows.append((signal, master, length, reach(master)))
        return rows


# cells that the all-layer change adds, by role: the spares' functions at
# the next drive strength
NEW_CELLS = {
    "mux": ("AOI22xp5_ASAP7_75t_R", ROLES["mux"][AOI22]),
    "oai22": ("OAI22xp5_ASAP7_75t_R", ROLES["oai22"][OAI22]),
    "nand2": ("NAND2xp67_ASAP7_75t_R", ROLES["nand2"][NAND2]),
    "nor2": ("NOR2xp67_ASAP7_75t_R", ROLES["nor2"][NOR2]),
    "inv": ("INVx2_ASAP7_75t_R", ROLES["inv"][INV]),
    "repeater": ("BUFx4f_ASAP7_75t_R", ROLES["repeater"][BUF4]),
}


class NewLayout(Layout):
    """Flops and port buffers on spares, every gate a new cell at the middle of its nets."""

    def run(self, rounds=200):
        gates = self.change.gates
        taken = set()
        for name, (role, inputs, output, _) in gates.items():
            if role == "flop":
                cluster = "regs_0" if name.startswith("hold") else "regs_1"
                spare = min(s for s in self.spares if s.startswith(f"spare_{cluster}_flop_") and s not in taken)
            elif role == "buffer":
                pin = self.pins[inputs[0]]
                spare = min((s for s in self.spares if s.startswith("spare_port_0_buf4_") and s not in taken),
                            key=lambda s: (abs(self.spares[s][1] - pin[0]) + abs(self.spares[s][2] - pin[1]), s))
            else:
                continue
            taken.add(spare)
            self.at[name] = spare
        self.new = {name: (0.0, 0.0) for name, (role, _, _, _) in gates.items() if name not in self.at}
        for _ in range(rounds):
            for name in self.new:
                centre = self.centre(name)
                if centre:
                    self.new[name] = centre
        return {name: (spare, self.spares[spare][0]) for name, spare in self.at.items()}

    def point(self, end):
        if end[0] == "gate" and end[1] in getattr(self, "new", {}):
            return self.new[end[1]], NEW_CELLS[self.change.gates[end[1]][0]][0]
        return super().point(end)


def resolve(item, used, netlist):
    """A net by name, or @GATE for the output of a flop placed on a spare."""
    if item.startswith("@"):
        spare = used[item[1:]][0]
        return netlist.cells[spare][1]["QN"]
    return item


def build(change, used, netlist, new=None):
    connect = collections.OrderedDict()   # (instance, pin) -> net
    nets_made = []
    cells = collections.OrderedDict()     # new instance -> (master, x, y)
    for name, (role, inputs, output, _) in change.gates.items():
        inputs = [resolve(item, used, netlist) for item in inputs]
        if new and name in new:
            master, pins = NEW_CELLS[role]
            spare = f"eco_{name}_cell"
            cells[spare] = (master, *new[name])
        else:
            spare, master = used[name]
            pins = ROLES[role][master]
        for pin, net in pins(*inputs).items():
            connect[(spare, pin)] = net
        if role != "flop":
            connect[(spare, "Y")] = output
            nets_made.append(output)
    for inst, pin, net in change.joins:
        connect[(inst, pin)] = net
    for net in nets_made:
        if net in netlist.driver or net in netlist.loads:
            sys.exit(f"eco_map: net {net} is in the base already")
    return connect, nets_made, cells


def write_changes(path, connect, nets_made, cells, generator="flow/rmc_top/eco_map.py"):
    with open(path, "w") as out:
        out.write(f"# generated by {generator}\n")
        for cell, (master, x, y) in cells.items():
            out.write(f"eco_cell {{{cell}}} {master} {x:.3f} {y:.3f}\n")
        for net in nets_made:
            out.write(f"eco_net {{{net}}}\n")
        for (inst, pin), net in connect.items():
            out.write(f"eco_pin {{{inst}}} {pin} {{{net.lstrip(chr(92))}}}\n")


def write_netlist(path, netlist, connect, nets_made, cells):
    by_inst = collections.defaultdict(dict)
    for (inst, pin), net in connect.items():
        by_inst[inst][pin] = net
    added = []
    for cell, (master, _, _) in cells.items():
        pins = ",\n    ".join(f".{pin}({net + ' ' if net.startswith(chr(92)) else net})"
                              for pin, net in by_inst.pop(cell).items())
        added.append(f" {master} {cell} ({pins});\n")
    edits = []
    for inst, pins in by_inst.items():
        begin, end = netlist.spans[inst]
        text = netlist.text[begin:end]
        for pin, net in pins.items():
            reference = net + " " if net.startswith("\\") else net
            new = f".{pin}({reference})"
            text, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: new, text)
            if count == 0:
                text = text.rstrip() + f",\n    {new}"
        edits.append((begin, end, text))
    text = netlist.text
    for begin, end, replacement in sorted(edits, reverse=True):
        text = text[:begin] + replacement + text[end:]
    header_end = text.index(";", netlist.body_start) + 1
    wires = "".join(f"\n  wire {net};" for net in nets_made)
    text = text[:header_end] + wires + text[header_end:]
    end = text.rindex("endmodule")
    text = text[:end] + "".join(added) + text[end:]
    with open(path, "w") as out:
        out.write(text)


def write_record(path, change, used, connect, nets_made, cells, netlist, places, layout):
    cut = collections.defaultdict(list)
    joined = collections.defaultdict(list)
    for (inst, pin), net in connect.items():
        old = "" if inst in cells else netlist.cells[inst][1].get(pin, "")
        if old != net:
            if old:
                cut[old].append((inst, pin))
            joined[net].append((inst, pin))
    kind = "an all-layer change" if cells else "a change in metal on spare cells"
    lines = ["Logical ECO of release 1.4", "==========================", "",
             f"Generated by flow/rmc_top/eco_map.py from release 1.3's netlist and DEF of the top, as {kind}.", "",
             ".. list-table:: Cells of the change", "   :header-rows: 1", "",
             "   * - instance", "     - cell", "     - function", "     - output", "     - place (um)"]
    for name, (role, inputs, output, _) in change.gates.items():
        if name in used:
            inst, master = used[name]
            x, y = places[inst][1:]
        else:
            inst = f"eco_{name}_cell"
            master, x, y = cells[inst]
        out = netlist.cells[inst][1]["QN"] if role == "flop" else output
        lines += [f"   * - ``{inst}``", f"     - ``{master}``", f"     - {name.replace('_', ' ')}", f"     - ``{out}``",
                  f"     - {x:.1f}, {y:.1f}"]
    spans = {}
    for signal, _, length, _ in layout.long_nets():
        spans[resolve(signal, used, netlist)] = length
    lines += ["", ".. list-table:: Nets made, cut and joined, with the span of their pins", "   :header-rows: 1", "",
              "   * - net", "     - kind", "     - pins cut", "     - pins joined", "     - span (um)"]
    for net in sorted(set(cut) | set(joined)):
        kind = "made" if net in nets_made else ("spare tie" if net.startswith("spare_") else "base")
        span = f"{spans[net]:.0f}" if net in spans else ""
        lines += [f"   * - ``{net}``", f"     - {kind}",
                  f"     - {len(cut.get(net, []))}", f"     - {len(joined.get(net, []))}", f"     - {span}"]
    total = collections.Counter()
    for name, (master, _, _) in places.items():
        if name.startswith("spare_") and "TIE" not in master:
            total[re.sub(r"_\d+_[a-z0-9]+_\d+$", "", name)] += 1
    taken = collections.Counter(re.sub(r"_\d+_[a-z0-9]+_\d+$", "", spare) for spare, _ in used.values())
    lines += ["", ".. list-table:: Spares used and left by region (tie cells aside)", "   :header-rows: 1", "",
              "   * - region", "     - spares", "     - used", "     - left"]
    for region in sorted(total):
        lines += [f"   * - ``{region}``", f"     - {total[region]}", f"     - {taken[region]}",
                  f"     - {total[region] - taken[region]}"]
    lines += ["", f"{len(used)} spares used and {len(cells)} cells added, {len(nets_made)} nets made, "
              f"{sum(len(v) for v in cut.values())} pins cut and {sum(len(v) for v in joined.values())} joined.", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--eco-netlist", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--kind", choices=("all-layer", "metal"), default="all-layer",
                        help="new cells for the gates, or spares alone")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    # Spares drive little, so each half of a wide net gets its own driver,
    # which the new cells of an all-layer change do not need.
    change = describe(netlist, halves=args.kind == "metal")
    signals = {item for _, inputs, _, _ in change.gates.values() for item in inputs}
    ports = {item for item in signals if item.startswith("reg_wdata[")}
    names = {inst for inst, _, _ in change.joins}
    names |= {netlist.driver[item][0] for item in signals if item in netlist.driver}
    places = read_places(args.def_file, names)
    pins = read_pins(args.def_file, ports)
    missing = sorted((names - set(places)) | (ports - set(pins)))
    if missing:
        sys.exit(f"eco_map: no place for {missing[0]}")
    layout = (NewLayout if args.kind == "all-layer" else Layout)(change, places, netlist, pins)
    used = layout.run()
    held = sorted(used[f"hold_flop_{peer}"][0] for peer in range(8))
    if held != [f"spare_regs_0_flop_{index}" for index in range(8)]:
        sys.exit(f"eco_map: the held enables took {held}, not the flops that the constraints name")
    connect, nets_made, cells = build(change, used, netlist, getattr(layout, "new", None))
    write_changes(args.changes, connect, nets_made, cells)
    write_netlist(args.eco_netlist, netlist, connect, nets_made, cells)
    write_record(args.record, change, used, connect, nets_made, cells, netlist, places, layout)
    with open(args.used, "w") as out:
        out.write("# generated by flow/rmc_top/eco_map.py\n")
        out.write("".join(f"{spare}\n" for spare, _ in sorted(used.values())))
    over = [row for row in layout.long_nets() if row[2] > row[3]]
    print(f"eco_map: {len(used)} spares, {len(cells)} cells added, {len(nets_made)} nets made, {len(connect)} pins connected, "
          f"{len(over)} nets longer than their driver's reach")
    for signal, master, length, limit in over:
        print(f"eco_map: {signal} spans {length:.0f} um from {master}, reach {limit} um")


if __name__ == "__main__":
    main()
