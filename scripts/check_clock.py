#!/usr/bin/env python3

import argparse
import re
import sys

CLOCK_LINE = re.compile(
    r"^clock (\S+) corner (\S+) registers (\d+) earliest (-?[\d.]+) latest (-?[\d.]+) mean (-?[\d.]+) "
    r"skew (-?[\d.]+) insertion (-?[\d.]+)$")
MACRO_LINE = re.compile(r"^macro (\S+) corner (\S+) pin (\S+) arrival (-?[\d.]+) lead (-?[\d.]+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--skew", type=float, required=True, help="ps")
    parser.add_argument("--insertion", type=float, required=True, help="ps")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    figures = {}
    failed = False
    for path in args.reports:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            print(f"check_clock: cannot read {path}: {error}")
            return 2
        if not lines:
            print(f"check_clock: {path} is empty")
            return 2
        for line in lines:
            clock_match = CLOCK_LINE.match(line)
            if clock_match:
                clock, corner = clock_match.group(1), clock_match.group(2)
                figures[(clock, corner)] = (float(clock_match.group(7)), float(clock_match.group(8)))
                continue
            macro_match = MACRO_LINE.match(line)
            if macro_match:
                print(f"check_clock: {macro_match.group(2)} {macro_match.group(3)} leads the mean by {macro_match.group(5)} ps")
                continue
            print(f"check_clock: {path}: cannot read the line '{line}'")
            return 2

    for clock in args.clocks:
        for corner in args.corners:
            if (clock, corner) not in figures:
                print(f"check_clock: no figures for {clock} at {corner}")
                failed = True
                continue
            skew, insertion = figures[(clock, corner)]
            verdict = "ok"
            if skew > args.skew or insertion > args.insertion:
                verdict = "MISS"
                failed = True
            print(f"check_clock: {verdict} {clock} at {corner}: skew {skew:.1f} ps (limit {args.skew:.0f}), "
                  f"insertion {insertion:.1f} ps (limit {args.insertion:.0f})")
    if failed:
        print("check_clock: the clock trees miss their targets")
        return 1
    print("check_clock: the clock trees meet their targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
