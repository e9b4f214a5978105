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


def wiring(lines):
    """The routing statements of a net's entry, from its first + ROUTED on."""
    text = " ".join(line.strip() for line in lines)
    start = text.find("+ ROUTED")
    return text[start:] if start >= 0 else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--freed", required=True)
    parser.add_argument("--rerouted", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        placed = open(args.placed).read().splitlines(keepends=True)
        routed = open(args.routed).read().splitlines(keepends=True)
        touched = open(args.nets).read().split()
        freed = {}
        for line in open(args.freed):
            if line.strip():
                name, _, reason = line.strip().partition(" ")
                freed[name] = reason
    except OSError as error:
        fail(str(error))
    start, end, entries, order = net_entries(placed)
    _, _, routed_entries, _ = net_entries(routed)

    # Each touched net that still exists takes the scratch session's wiring,
    # and every other net keeps its own. A net that the session freed takes
    # the new wiring only where the router moved it, and is then reported
    # with the reason that it was freed.
    taken = 0
    unrouted = []
    rerouted = []
    for name in touched + sorted(freed):
        if name not in entries:
            continue
        if name not in routed_entries:
            fail(f"{name} is not a regular net of {args.routed}")
        if name in freed and name not in touched:
            if wiring(routed_entries[name]) == wiring(entries[name]):
                continue
            rerouted.append(f"{name} {freed[name]}")
        if not any("+ ROUTED" in line for line in routed_entries[name]):
            unrouted.append(name)
        entries[name] = routed_entries[name]
        taken += 1
    body = [line for name in order for line in entries[name]]
    with open(args.out, "w") as handle:
        handle.writelines(placed[:start + 1] + body + placed[end:])
    with open(args.rerouted, "w") as handle:
        handle.write("".join(line + "\n" for line in rerouted))
    print(f"splice_def: {taken} nets take the new wiring, {len(order) - taken} keep their own")
    print(f"splice_def: {len(rerouted)} nets rerouted outside the change")
    for line in rerouted:
        print(f"splice_def: rerouted {line}")
    for name in unrouted:
        print(f"splice_def: {name} has no wiring")


if __name__ == "__main__":
    main()
