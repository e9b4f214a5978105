#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--slvt-limit", type=float, required=True, help="percent of the logic cells")
    args = parser.parse_args()

    try:
        lines = open(args.netlist).read().splitlines()
    except OSError as error:
        print(f"check_vt_mix: cannot read {args.netlist}: {error}")
        return 2

    counts = Counter()
    unknown = []
    for line in lines:
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell = match.group(1)
        if cell in args.macros:
            continue
        kit = KIT_CELL.match(cell)
        if not kit:
            unknown.append(cell)
            continue
        if PHYSICAL.match(kit.group(1)):
            continue
        counts[THRESHOLDS[kit.group(2)]] += 1

    if unknown:
        print(f"check_vt_mix: {len(unknown)} instances of cells with no known threshold, first {unknown[0]}")
        return 2
    total = sum(counts.values())
    if total == 0:
        print(f"check_vt_mix: no logic cell found in {args.netlist}")
        return 2
    for name in ("RVT", "LVT", "SLVT"):
        print(f"check_vt_mix: {name:5s} {counts[name]:7d} {100.0 * counts[name] / total:6.2f}%")
    share = 100.0 * counts["SLVT"] / total
    if share > args.slvt_limit:
        print(f"check_vt_mix: SLVT is {share:.2f}% of {total} logic cells, over {args.slvt_limit}%")
        return 1
    print(f"check_vt_mix: SLVT is {share:.2f}% of {total} logic cells, within {args.slvt_limit}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
