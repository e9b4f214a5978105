#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys


def read_rules(path):
    rules = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            stages, _, rest = line.partition(" | ")
            pattern, _, meaning = rest.rpartition(" | ")
            if not stages.strip() or not pattern.strip() or not meaning.strip():
                sys.exit(f"check_log: {path}:{number}: expected 'stages | pattern | meaning'")
            stages, pattern, meaning = stages.strip(), pattern.strip(), meaning.strip()
            rules.append((stages.split(), re.compile(pattern), meaning))
    if not rules:
        sys.exit(f"check_log: {path} holds no rules")
    return rules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("log")
    args = parser.parse_args()

    rules = read_rules(args.rules)
    try:
        with open(args.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"check_log: cannot read {args.log}: {error}")
    if not lines:
        sys.exit(f"check_log: {args.log} is empty")

    misses = 0
    for stages, pattern, meaning in rules:
        if not any(fnmatch.fnmatch(args.stage, stage) for stage in stages):
            continue
        for line in lines:
            if pattern.search(line):
                print(f"check_log: {args.log}: {meaning}: {line.strip()}")
                misses += 1
    if misses:
        return 1
    print(f"check_log: {args.log}: clean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
