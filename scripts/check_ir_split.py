#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

TOTAL_LIMIT = 3.0


# drop of each supply net, in percent of the supply
def drops(path):
    if not Path(path).is_file():
        raise SystemExit(f"check_ir_split: FAIL, no sign-off report {path}")
    with open(path) as text:
        report = json.load(text)
    check = report.get("checks", {}).get("ir")
    if not check:
        raise SystemExit(f"check_ir_split: {path} has no drop analysis")
    found = {}
    for item in check["items"]:
        match = re.fullmatch(r"drop/(.+)", item["name"])
        value = re.match(r"\s*([-+0-9.eE]+) %", item["text"])
        if not match:
            continue
        if item["status"] == "error" or not value:
            raise SystemExit(f"check_ir_split: {path}: {item['name']} has no figure ({item['text']})")
        found[match.group(1)] = float(value.group(1))
    if not found:
        first = check["items"][0] if check["items"] else {"name": "ir", "text": check["status"]}
        raise SystemExit(f"check_ir_split: FAIL, {path} gives no drop ({first['name']}: {first['text']})")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", required=True, help="the bank's report.json")
    parser.add_argument("--top", required=True, help="the top's report.json")
    args = parser.parse_args()

    bank = drops(args.bank)
    top = drops(args.top)
    failed = 0
    for net in sorted(bank.keys() | top.keys()):
        if net not in bank or net not in top:
            print(f"FAIL ir_drop_{net}_pct: {net} is analysed at one level only")
            failed += 1
            continue
        total = bank[net] + top[net]
        passed = total <= TOTAL_LIMIT
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} ir_drop_{net}_pct: {total:.3f}% (bank {bank[net]:.3f}%,"
              f" top {top[net]:.3f}%), at most {TOTAL_LIMIT:.0f}%")
    print(f"check_ir_split: {'FAIL' if failed else 'PASS'} ({failed} nets failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
