#!/usr/bin/env python3

import argparse
import os
import sys

from check_floorplan import Misses, check_outline, check_utilization, read_def, read_lefs, read_settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    if not design["components"]:
        print(f"check_utilization: {args.def_file} places no cell")
        return 2
    misses = Misses()
    core = check_outline(design, settings, misses)
    check_utilization(design, masters, core, settings, misses)

    for line in misses.lines:
        print(f"check_utilization: MISS {line}")
    if misses.lines:
        print(f"check_utilization: {os.path.basename(args.def_file)} fails the outline or utilization")
        return 1
    print(f"check_utilization: {os.path.basename(args.def_file)} keeps the outline and its utilization")
    return 0


if __name__ == "__main__":
    sys.exit(main())
