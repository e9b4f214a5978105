#!/usr/bin/env python3

import argparse
import bisect
import re
import sys


def fail(message):
    print(f"check_abstract: {message}")
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def layer_rules(path, names):
    text = read_text(path)
    rules = {}
    for name in names:
        body = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
        if not body:
            fail(f"{path} has no layer {name}")
        direction = re.search(r"^\s*DIRECTION (HORIZONTAL|VERTICAL) ;", body.group(1), re.M)
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", body.group(1), re.M)
        spacing = re.search(r"^\s*SPACING ([\d.]+) ;", body.group(1), re.M)
        if not (direction and width and spacing):
            fail(f"{path} gives no direction, width or spacing for {name}")
        rules[name] = (direction.group(1), float(width.group(1)), float(spacing.group(1)))
    return rules


# Track grids and die of the block, from the DEF header.
def block_tracks(path, names):
    units = None
    die = None
    tracks = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS") or line.startswith("PINS"):
                break
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match:
                die = tuple(int(value) for value in match.groups())
            match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", line)
            if match and match.group(5) in names:
                axis, start, count, step, layer = match.groups()
                tracks[(layer, axis)] = [int(start) + i * int(step) for i in range(int(count))]
    if units is None or die is None:
        fail(f"{path} gives no units or die area")
    return units, die, tracks


def read_abstract(path):
    text = read_text(path)
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, not one")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        fail(f"{path} gives no size")
    pins = re.findall(r"^\s*PIN (\S+)", text, re.M)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if not obstruction:
        fail(f"{path} has no obstructions")
    shapes = []
    layer = None
    for line in obstruction.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 3:
            layer = words[1]
        elif words[0] == "RECT" and len(words) == 6 and layer:
            shapes.append((layer, *(float(value) for value in words[1:5])))
        else:
            fail(f"unparsed obstruction line in {path}: {line.strip()}")
    return macros[0], (float(size.group(1)), float(size.group(2))), pins, shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--every", type=int, required=True)
    args = parser.parse_args()

    rules = layer_rules(args.tech, args.layers)
    units, die, tracks = block_tracks(args.def_file, args.layers)
    name, size, pins, shapes = read_abstract(args.lef)
    die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    if any(abs(a - b) > 0.5 / units for a, b in zip(size, die_size)):
        print(f"check_abstract: MISS size {size[0]} by {size[1]} differs from the die, {die_size[0]} by {die_size[1]}")
        return 1
    if not pins:
        fail(f"{args.lef} has no pins")
    print(f"check_abstract: {name}, {size[0]} by {size[1]} um, {len(pins)} pins, {len(shapes)} obstruction shapes")

    misses = 0
    for layer in args.layers:
        direction, width, spacing = rules[layer]
        axis = "Y" if direction == "HORIZONTAL" else "X"
        if (layer, axis) not in tracks:
            fail(f"{args.def_file} has no {axis} tracks on {layer}")
        reserved = sorted(tracks[(layer, axis)])[:: args.every]
        # A shape must keep the layer's spacing from a wire of the layer's
        # width on every reserved track, as a block net must.
        clearance = round((width / 2 + spacing) * units)
        layer_shapes = [shape for shape in shapes if shape[0] == layer]
        layer_misses = 0
        for _, x_min, y_min, x_max, y_max in layer_shapes:
            low, high = (y_min, y_max) if axis == "Y" else (x_min, x_max)
            low = round(low * units) - die[1 if axis == "Y" else 0]
            high = round(high * units) - die[1 if axis == "Y" else 0]
            index = bisect.bisect_left(reserved, low - clearance + 1)
            if index < len(reserved) and reserved[index] < high + clearance:
                layer_misses += 1
                if layer_misses <= 20:
                    print(f"check_abstract: MISS {layer} obstruction ({x_min}, {y_min}) to ({x_max}, {y_max}) "
                          f"covers the reserved track at {reserved[index] / units:.3f}")
        print(f"check_abstract: {layer}: {len(reserved)} reserved tracks, {len(layer_shapes)} obstructions, "
              f"{layer_misses} on a reserved track")
        misses += layer_misses
    if misses:
        print(f"check_abstract: {misses} obstructions cover reserved tracks")
        return 1
    print("check_abstract: every reserved track is open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
