#!/usr/bin/env python3

import argparse
import re
import sys


def fail(message):
    print(f"check_timing_views: {message}")
    sys.exit(2)


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text, path):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            fail(f"unparsed text in {path} at offset {position}")
        position = match.end()
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token.strip('"') if token.startswith('"') else token
    if position != len(text):
        fail(f"unparsed text at the end of {path}")


# A group is (kind, arguments, attributes, subgroups); a complex attribute
# such as values(...) is kept with its arguments as its value.
def parse_group(stream, path):
    attributes = {}
    groups = []
    for token in stream:
        if token == "}":
            return attributes, groups
        name = token
        mark = next(stream, None)
        if mark == ":":
            value = next(stream, None)
            if next(stream, None) != ";":
                fail(f"{path}: attribute {name} does not end with a semicolon")
            attributes[name] = value
        elif mark == "(":
            arguments = []
            for item in stream:
                if item == ")":
                    break
                if item != ",":
                    arguments.append(item)
            else:
                fail(f"{path}: {name}( is not closed")
            after = next(stream, None)
            if after == "{":
                groups.append((name, arguments, *parse_group(stream, path)))
            elif after == ";" or after is None or after == "}":
                attributes[name] = arguments
                if after == "}":
                    return attributes, groups
            else:
                fail(f"{path}: unexpected {after} after {name}(...)")
        else:
            fail(f"{path}: unexpected {mark} after {name}")
    fail(f"{path} ends inside a group")


def read_library(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    stream = tokens(text, path)
    if next(stream, None) != "library" or next(stream, None) != "(":
        fail(f"{path} does not begin with a library group")
    name = next(stream, None)
    if next(stream, None) != ")" or next(stream, None) != "{":
        fail(f"{path}: the library group is malformed")
    _, groups = parse_group(stream, path)
    cells = [group for group in groups if group[0] == "cell"]
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
    pins = {}

    def collect(groups):
        for kind, arguments, attributes, subgroups in groups:
            if kind == "pin":
                pins[arguments[0]] = (attributes, subgroups)
            elif kind == "bus":
                collect(subgroups)

    collect(cells[0][3])
    if not pins:
        fail(f"{path} has no pins")
    return name, pins


def first_value(table):
    values = table[2].get("values")
    if not values:
        fail(f"a {table[0]} table has no values")
    return float(values[0].split(",")[0])


# Arcs of one pin by timing type, late and early. The model puts early times
# in the groups that carry an sdf_cond.
def arcs(pin, clock):
    result = {}
    for kind, _, attributes, tables in pin[1]:
        if kind != "timing" or attributes.get("related_pin") != clock:
            continue
        side = "early" if "sdf_cond" in attributes else "late"
        result[(attributes.get("timing_type"), side)] = {table[0]: first_value(table) for table in tables}
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--input", required=True)
    parser.add_argument("views", nargs="+", help="CORNER=LIBERTY, from the slowest corner to the fastest")
    args = parser.parse_args()

    corners = []
    for view in args.views:
        corner, _, path = view.partition("=")
        if not path:
            fail(f"{view} is not CORNER=LIBERTY")
        name, pins = read_library(path)
        print(f"check_timing_views: {corner}: library {name}, {len(pins)} pins")
        corners.append((corner, pins))

    # Arcs at the first entry of each table, the smallest slew and load.
    for corner, pins in corners:
        wanted = ((args.output, "rising_edge", "late"), (args.output, "rising_edge", "early"),
                  (args.input, "setup_rising", "late"), (args.input, "hold_rising", "late"))
        for port, kind, side in wanted:
            if port not in pins:
                fail(f"{corner} has no pin {port}")
            found = arcs(pins[port], args.clock)
            if (kind, side) not in found:
                fail(f"{corner} has no {kind} arc from {args.clock} to {port}")
            figures = ", ".join(f"{table} {value:.1f}" for table, value in sorted(found[(kind, side)].items()))
            label = f"{kind} {side}" if kind == "rising_edge" else kind
            print(f"check_timing_views: {corner} {port} {label}: {figures} ps")

    # A faster corner must give every output an earlier clock-to-output.
    misses = 0
    compared = 0
    for (slow, slow_pins), (fast, fast_pins) in zip(corners, corners[1:]):
        for port, pin in sorted(slow_pins.items()):
            slow_arc = arcs(pin, args.clock).get(("rising_edge", "late"))
            if not slow_arc:
                continue
            fast_arc = arcs(fast_pins.get(port, ({}, [])), args.clock).get(("rising_edge", "late"))
            if not fast_arc:
                print(f"check_timing_views: MISS {fast} has no clock-to-output arc for {port}")
                misses += 1
                continue
            compared += 1
            for table in ("cell_rise", "cell_fall"):
                if table not in slow_arc or table not in fast_arc:
                    fail(f"{port} has no {table} at {slow} or {fast}")
                if fast_arc[table] >= slow_arc[table]:
                    misses += 1
                    if misses <= 20:
                        print(f"check_timing_views: MISS {port} {table} is {fast_arc[table]:.1f} ps at {fast}, "
                              f"not below {slow_arc[table]:.1f} ps at {slow}")
    if compared == 0 and len(corners) > 1:
        fail("no clock-to-output arc to compare")
    print(f"check_timing_views: {compared} clock-to-output arcs compared between neighbouring corners")
    if misses:
        print(f"check_timing_views: {misses} arcs are not faster at the faster corner")
        return 1
    print("check_timing_views: every faster corner gives earlier clock-to-output")
    return 0


if __name__ == "__main__":
    sys.exit(main())
