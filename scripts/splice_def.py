#!/usr/bin/env python3
import argparse
import sys


def fail(message):
    print(f"splice_def: {message}")
    sys.exit(1)


def net_entries(lines):
    """The NETS section's entries by net name, each as its lines, with the section's bounds."""
    try:
        start = next(k for k, line in enumerate(lines) if line.startswith("NETS "))
        end = next(k for k, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        fail("no NETS section")
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        text = line.strip()
        if text.startswith("- ") and current is None:
            current = text.split()[1]
            entries[current] = []
            order.append(current)
        if current is None:
            fail(f"unparsed line in NETS: {text}")
        entries[current].append(line)
        if text.endswith(";"):
            current = None
    return start, end, entries, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        placed = open(args.placed).read().splitlines(keepends=True)
        routed = open(args.routed).read().splitlines(keepends=True)
        touched = [name for path in args.nets for name in open(path).read().split()]
    except OSError as error:
        fail(str(error))
    start, end, entries, order = net_entries(placed)
    _, _, routed_entries, _ = net_entries(routed)

    # Each touched net that still exists takes the scratch session's wiring,
    # and every other net keeps its own.
    taken = 0
    unrouted = []
    for name in touched:
        if name not in entries:
            continue
        if name not in routed_entries:
            fail(f"{name} is not a regular net of {args.routed}")
        if not any("+ ROUTED" in line for line in routed_entries[name]):
            unrouted.append(name)
        entries[name] = routed_entries[name]
        taken += 1
    body = [line for name in order for line in entries[name]]
    with open(args.out, "w") as handle:
        handle.writelines(placed[:start + 1] + body + placed[end:])
    print(f"splice_def: {taken} nets take the new wiring, {len(order) - taken} keep their own")
    for name in unrouted:
        print(f"splice_def: {name} has no wiring")


if __name__ == "__main__":
    main()
