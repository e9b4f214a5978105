#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time


def settings_sections(path):
    sections = {}
    name = ""
    with open(path) as handle:
        for line in handle:
            heading = re.match(r"#\s*([A-Z][A-Z ]+)\s*$", line)
            if heading:
                name = heading.group(1).strip()
                continue
            if line.strip() and not line.lstrip().startswith("#"):
                sections.setdefault(name, []).append(line.rstrip())
    return sections


def digest(args):
    hasher = hashlib.sha256()
    for path in args.inputs:
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} is missing")
        hasher.update(path.encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    for spec in args.settings:
        path, _, names = spec.partition(":")
        sections = settings_sections(path)
        for name in names.split(","):
            if name not in sections:
                sys.exit(f"stamp: {path} has no section {name}")
            hasher.update(name.encode())
            hasher.update("\n".join(sections[name]).encode())
    for key in args.env:
        hasher.update(f"{key}={os.environ.get(key, '')}".encode())
    hasher.update(" ".join(args.command).encode())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if args.command and args.command[0] == "--":
        args.command = args.command[1:]
    if not args.command:
        sys.exit("stamp: no command")

    wanted = digest(args)
    outputs_present = all(os.path.isfile(path) for path in args.outputs)
    if outputs_present and os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            if handle.read().split()[0:1] == [wanted]:
                print(f"stamp: {os.path.basename(args.stamp)} is up to date")
                return 0

    os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    start = time.time()
    with open(args.log, "w") as log:
        result = subprocess.run(args.command, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    if result.returncode != 0:
        print(f"stamp: {' '.join(args.command)} failed ({result.returncode}), see {args.log}")
        return 1
    missing = [path for path in args.outputs if not os.path.isfile(path)]
    if missing:
        print(f"stamp: {' '.join(missing)} not written, see {args.log}")
        return 1
    with open(args.stamp, "w") as handle:
        handle.write(f"{wanted} {seconds:.0f}s\n")
    print(f"stamp: {os.path.basename(args.stamp)} done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
