#!/usr/bin/env python3
"""Maps release 1.6's register access rule onto the routed top of release 1.5.

Release 1.6 lets the core make a register access and raise its acknowledge
only while rst_n is high (rmc_regs: core_access takes rst_n, and core_ack_q
takes core_request && (core_ack_q || rst_n)). In the base's netlist the
access and the acknowledge's next state are these gates, found from the
flops by structure:

  core access, inverted:  NAND2 (A: QN of core_ack_q, B: INV of the QN of
                          the request synchronizer's last flop)
  acknowledge next state: NOR2 (one input: the inverted handshake reset,
                          the other: the QN of that request flop)

Two new cells make the change:

  eco_access_gate  AND2: the request into the NAND2, with rst_n
  eco_ack_hold     AO21: (not acknowledged) and (core in reset), or (no
                   request), in place of the request at the NOR2

rst_n is taken in each polarity from the buffer tree of the core reset
synchronizer, at the net whose driver lies nearest to the new cell. Each new
cell is placed at the middle of the cells that it connects, and the ECO stage
legalizes it. The change list and a record of the cells, nets and pins are
written.
"""

import argparse
import collections
import sys

from eco_map import Netlist, read_places, write_changes

AND2 = "AND2x2_ASAP7_75t_R"
AO21 = "AO21x1_ASAP7_75t_R"
INVERTING = ("INV",)
BUFFERING = ("BUF", "HB")

ACK_FLOP = "u_regs.core_ack_q$_DFF_P_"
REQUEST_FLOP = "u_regs.u_request_sync.q$_DFF_P_"
RESET_SECOND = "u_core_reset.u_second"


def fail(message):
    sys.exit(f"eco_map_reset: {message}")


def driver_of(netlist, net):
    if net not in netlist.driver:
        fail(f"nothing drives {net}")
    inst, pin = netlist.driver[net]
    return inst, netlist.cells[inst][0], netlist.cells[inst][1]


def core_reset_nets(netlist):
    """Nets of the core reset's tree by polarity: True for high in reset.

    The synchronizer's second flop drives, by its QN (high in reset), the
    test mode multiplexer (an AOI222), whose output is the synchronized
    reset, low in reset. Every buffer and inverter below it carries the
    reset in one polarity or the other.
    """
    stage_n = netlist.net(RESET_SECOND, "QN")
    roots = [inst for inst, pin in netlist.loads[stage_n]
             if netlist.cells[inst][0].startswith("AOI222")]
    if not roots:
        fail(f"no AOI222 on {stage_n}, the QN of {RESET_SECOND}")
    polarity = {}
    queue = collections.deque()
    for root in roots:
        net = netlist.cells[root][1]["Y"]
        polarity[net] = False
        queue.append(net)
    while queue:
        net = queue.popleft()
        for inst, pin in netlist.loads[net]:
            master, pins = netlist.cells[inst]
            if pin != "A" or not master.startswith(INVERTING + BUFFERING):
                continue
            out = pins.get("Y", "")
            if out and out not in polarity:
                polarity[out] = polarity[net] ^ master.startswith(INVERTING)
                queue.append(out)
    return polarity


def nearest(nets, netlist, places, x, y):
    """The net whose driver lies nearest to (x, y), by Manhattan distance."""
    best = None
    for net in sorted(nets):
        inst = netlist.driver[net][0]
        _, px, py = places[inst]
        distance = abs(px - x) + abs(py - y)
        if best is None or distance < best[0]:
            best = (distance, net, inst)
    return best


def middle(places, names):
    xs = [places[name][1] for name in names]
    ys = [places[name][2] for name in names]
    return sum(xs) / len(xs), sum(ys) / len(ys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--record", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)

    # the flops and their inverted outputs
    ack_n = netlist.net(ACK_FLOP, "QN")
    request_n = netlist.net(REQUEST_FLOP, "QN")

    # the acknowledge's next state: NOR2 of the inverted handshake reset and
    # the inverted request
    ack_next, ack_master, ack_pins = driver_of(netlist, netlist.net(ACK_FLOP, "D"))
    if not ack_master.startswith("NOR2"):
        fail(f"the D of {ACK_FLOP} comes from {ack_master}, not a NOR2")
    request_pins = [pin for pin in ("A", "B") if ack_pins.get(pin) == request_n]
    if len(request_pins) != 1:
        fail(f"{ack_next} does not take {request_n} on one input")
    ack_request_pin = request_pins[0]

    # the access: NAND2 of the acknowledge's QN and the request
    access = []
    for inst, pin in netlist.loads[ack_n]:
        master, pins = netlist.cells[inst]
        if not master.startswith("NAND2"):
            continue
        other = pins["B" if pin == "A" else "A"]
        if other in netlist.driver:
            inverter, inverter_master, inverter_pins = driver_of(netlist, other)
            if inverter_master.startswith(INVERTING) and inverter_pins.get("A") == request_n:
                access.append((inst, "B" if pin == "A" else "A", other))
    if len(access) != 1:
        fail(f"{len(access)} NAND2 gates take {ack_n} with the request, not one")
    access_gate, access_pin, request = access[0]

    polarity = core_reset_nets(netlist)
    reset_high = {net for net, high in polarity.items() if high}
    reset_low = {net for net, high in polarity.items() if not high}

    names = {ACK_FLOP, REQUEST_FLOP, ack_next, access_gate, netlist.driver[request][0]}
    names |= {netlist.driver[net][0] for net in polarity}
    places = read_places(args.def_file, names)
    missing = sorted(names - set(places))
    if missing:
        fail(f"no place for {missing[0]}")

    # Each cell goes to the middle of what it connects, the reset's driver
    # counting once against the logic's middle twice; rst_n comes from the
    # net of the right polarity whose driver lies nearest to the logic.
    def place(logic, reset_nets):
        x, y = middle(places, logic)
        reset = nearest(reset_nets, netlist, places, x, y)
        _, reset_x, reset_y = places[reset[2]]
        return (2 * x + reset_x) / 3, (2 * y + reset_y) / 3, reset

    hold_x, hold_y, hold_reset = place([ACK_FLOP, REQUEST_FLOP, ack_next], reset_high)
    gate_x, gate_y, gate_reset = place([access_gate, netlist.driver[request][0]], reset_low)

    cells = collections.OrderedDict()
    cells["eco_ack_hold"] = (AO21, hold_x, hold_y)
    cells["eco_access_gate"] = (AND2, gate_x, gate_y)
    nets_made = ["eco_ack_hold_out", "eco_access_gate_out"]
    connect = collections.OrderedDict()
    connect[("eco_ack_hold", "A1")] = ack_n
    connect[("eco_ack_hold", "A2")] = hold_reset[1]
    connect[("eco_ack_hold", "B")] = request_n
    connect[("eco_ack_hold", "Y")] = "eco_ack_hold_out"
    connect[(ack_next, ack_request_pin)] = "eco_ack_hold_out"
    connect[("eco_access_gate", "A")] = request
    connect[("eco_access_gate", "B")] = gate_reset[1]
    connect[("eco_access_gate", "Y")] = "eco_access_gate_out"
    connect[(access_gate, access_pin)] = "eco_access_gate_out"

    write_changes(args.changes, connect, nets_made, cells, generator="flow/rmc_top/eco_map_reset.py")

    rows = [
        ("eco_ack_hold", AO21, f"{hold_x:.1f}, {hold_y:.1f}",
         f"A1 {ack_n} (QN of core_ack_q), A2 {hold_reset[1]} (core reset, high in reset, "
         f"from {hold_reset[2]} at {hold_reset[0]:.1f} um), B {request_n} (QN of the request flop); "
         f"Y to {ack_next}/{ack_request_pin} in place of {request_n}"),
        ("eco_access_gate", AND2, f"{gate_x:.1f}, {gate_y:.1f}",
         f"A {request} (the request), B {gate_reset[1]} (core reset, low in reset, "
         f"from {gate_reset[2]} at {gate_reset[0]:.1f} um); Y to {access_gate}/{access_pin} in place of {request}"),
    ]
    with open(args.record, "w") as out:
        out.write("Release 1.6 ECO map\n===================\n\n")
        out.write("Generated by flow/rmc_top/eco_map_reset.py from the base's netlist and DEF.\n\n")
        out.write(".. list-table::\n   :header-rows: 1\n\n   * - cell\n     - master\n     - place (um)\n     - pins\n")
        for name, master, place, pins in rows:
            out.write(f"   * - ``{name}``\n     - ``{master}``\n     - {place}\n     - {pins}\n")
    print(f"eco_map_reset: {len(cells)} cells added, {len(nets_made)} nets made, {len(connect)} pins connected")
    for row in rows:
        print(f"eco_map_reset: {row[0]} {row[1]} at {row[2]}: {row[3]}")


if __name__ == "__main__":
    main()
