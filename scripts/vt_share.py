#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def masters_in_def(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def masters_in_verilog(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    return re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?\\?\S+\s*\(", text, re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description="Share of ASAP7 cells by threshold voltage, SLVT held to a limit.")
    parser.add_argument("design", help="gate-level Verilog (.v) or DEF (.def)")
    parser.add_argument("--max", type=float, required=True, help="highest SLVT share allowed, in percent")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            text = handle.read()
        masters = masters_in_def(text) if args.design.endswith(".def") else masters_in_verilog(text)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read {args.design}: {error}")
        return 1

    counts = Counter()
    for master in masters:
        match = CELL.search(master)
        if match and not PHYSICAL.match(master):
            counts[FLAVOUR[match.group(1)]] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL no ASAP7 standard cells found in {args.design}")
        return 1

    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        if counts[flavour]:
            print(f"{flavour:5} {counts[flavour]:7}  {100.0 * counts[flavour] / total:5.1f}%")
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= args.max else "FAIL"
    print(f"{verdict} SLVT is {share:.1f}% of {total} cells, limit {args.max:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
