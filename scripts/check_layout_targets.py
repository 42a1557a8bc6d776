#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_floorplan import (Checker, bank_index, cells_and_macros, core_box, overlap,  # noqa: E402
                             placed_box, read_def, read_lef)

BANKS = 8
HOLD_LIMIT = 10.0
SLVT_LIMIT = 28.0
UTILIZATION_TARGET = 54.0
CHANNEL_LIMIT = 12.0

# Hold buffers are the cells that the hold repair inserts, which it names
# hold1, hold2 and so on. The name is checked against the master too, so that
# a renamed logic cell is never counted.
HOLD_NAME = re.compile(r"hold\d+$")
HOLD_MASTER = re.compile(r"(BUF|HB)")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


class Level:
    def __init__(self, name, design, macros):
        self.name = name
        self.design = design
        self.macros = macros
        self.cells, self.blocks = cells_and_macros(design, macros)
        self.hold = [c for c in self.cells if HOLD_NAME.match(c) and HOLD_MASTER.match(self.master(c))]
        self.flavours = {}
        for cell in self.cells:
            tag = re.search(r"_ASAP7_75t_(\w+)$", self.master(cell))
            flavour = FLAVOURS.get(tag.group(1), "other") if tag else "other"
            self.flavours[flavour] = self.flavours.get(flavour, 0) + 1

    def master(self, name):
        return self.design.components[name][0]

    def area(self, names):
        return sum(self.macros[self.master(n)].width * self.macros[self.master(n)].height for n in names)


def check_cells(check, bank, top):
    hold = {"bank": (bank.area(bank.hold), bank.area(bank.cells), len(bank.hold)),
            "top": (top.area(top.hold), top.area(top.cells), len(top.hold))}
    hold["flat"] = tuple(t + BANKS * b for t, b in zip(hold["top"], hold["bank"]))
    for level, (area, total, count) in hold.items():
        share = 100 * area / total if total else float("nan")
        check.rule(f"hold_buffer_area_{level}_pct", share < HOLD_LIMIT,
                   f"{share:.2f}% of {total:.1f} um2 of standard cells, {count} hold buffers"
                   f" ({area:.1f} um2), under {HOLD_LIMIT:.0f}%")

    slvt = {"bank": (bank.flavours.get("SLVT", 0), len(bank.cells)),
            "top": (top.flavours.get("SLVT", 0), len(top.cells))}
    slvt["flat"] = tuple(t + BANKS * b for t, b in zip(slvt["top"], slvt["bank"]))
    for level, (count, total) in slvt.items():
        share = 100 * count / total if total else float("nan")
        check.rule(f"slvt_cells_{level}_pct", share <= SLVT_LIMIT,
                   f"{share:.2f}% ({count} of {total} cells), at most {SLVT_LIMIT:.0f}%")
    for level in (bank, top):
        print(f"{level.name} cells by flavour: "
              + ", ".join(f"{k} {v}" for k, v in sorted(level.flavours.items())))


def check_utilization(check, bank, sites):
    core = core_box(bank.design, sites)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    taps = [n for n, c in bank.design.components.items() if "WELLTAP" in bank.macros[c[0]].kind]
    used = bank.area(bank.cells) + bank.area(bank.blocks) + bank.area(taps)
    share = 100 * used / core_area
    # The target sets the partition's size: a core that holds its final
    # layout at less than 54% is larger than the target allows.
    check.rule("partition_utilization_pct", share >= UTILIZATION_TARGET,
               f"{share:.2f}% of the {core_area:.1f} um2 core (cells, taps and macros, as sign-off counts them;"
               f" {100 * (used - bank.area(taps)) / core_area:.2f}% without taps), target {UTILIZATION_TARGET:.0f}%")


def check_channels(check, top):
    banks = {bank_index(b): b for b in top.blocks if top.master(b) == "rmc_bank"}
    if sorted(banks) != list(range(BANKS)):
        check.rule("channel_um", False, f"bank instances {sorted(k for k in banks if k is not None)}")
        return
    boxes = {b: placed_box(top.design.components[banks[b]], top.macros) for b in banks}
    others = [n for n, c in top.design.components.items() if n not in top.blocks and c[1] is not None]
    gaps = []
    crowded = []
    for column in (range(0, 4), range(4, 8)):
        for lower, upper in zip(list(column)[:-1], list(column)[1:]):
            low, high = boxes[lower], boxes[upper]
            channel = (max(low[0], high[0]), low[3], min(low[2], high[2]), high[1])
            gaps.append((channel[3] - channel[1], lower, upper))
            inside = [n for n in others if overlap(placed_box(top.design.components[n], top.macros), channel)]
            if inside:
                crowded.append((lower, upper, len(inside), inside[0]))
    widest = max(gaps)
    check.rule("channel_um", all(0 < g <= CHANNEL_LIMIT for g, _, _ in gaps) and not crowded,
               f"channels {min(gaps)[0]:.3f} to {widest[0]:.3f} um (widest between banks {widest[1]} and"
               f" {widest[2]}), at most {CHANNEL_LIMIT:.0f} um, "
               + (f"{crowded[0][2]} cells between banks {crowded[0][0]} and {crowded[0][1]}, first {crowded[0][3]}"
                  if crowded else "no cells in them"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's LEFs, the SRAMs' and the bank's abstract")
    args = parser.parse_args()

    missing = [p for p in [args.bank_def, args.top_def] + args.lef if not Path(p).is_file()]
    if missing:
        raise SystemExit(f"check_layout_targets: FAIL, no {missing[0]}")
    macros, sites = read_lef(args.lef)
    bank = Level("bank", read_def(args.bank_def), macros)
    top = Level("top", read_def(args.top_def), macros)
    check = Checker()
    check_cells(check, bank, top)
    check_utilization(check, bank, sites)
    check_channels(check, top)
    print(f"check_layout_targets: {'FAIL' if check.failed else 'PASS'} ({check.failed} rules failed)")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
