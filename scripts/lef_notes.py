#!/usr/bin/env python3

import argparse
import collections
import fnmatch
import re
import sys

TOOL = "lef_notes"
BEGIN = re.compile(r"^\.\. Table written from the abstract LEF by make update-views "
                   r"\(scripts/lef_notes\.py, (\S+)\)\.$")
END = ".. End of the written table."
KINDS = ("edges", "south-order", "supply", "reserved-tracks", "layers")
GUARDED_SECTIONS = ("Pins", "Routing over the block", "Power", "Hand-off views")
LENGTH = re.compile(r"\b\d[\d,]*(\.\d+)?\s*um\b")
PIN_COUNT = re.compile(r"\b\d[\d,]*\s+(signal |supply )?pins\b")


class Stop(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Stop(f"cannot read {path}: {error.strerror}")


def um(value):
    return f"{value:.3f}"


# LEF READER
# Only the statements of an abstract are known. Anything else stops the run,
# because a figure taken from a half-read LEF would be wrong.
IGNORED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "FOREIGN", "SYMMETRY",
           "SITE", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA",
           "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL", "PROPERTY"}


def read_lef(path):
    macro = None
    size = None
    units = None
    pins = {}
    obstructions = []
    pin = None
    layer = None
    context = []
    for number, raw in enumerate(read_text(path).splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        where = f"{path}:{number}"
        if keyword in IGNORED:
            continue
        if keyword == "UNITS":
            context.append("UNITS")
        elif keyword == "DATABASE" and context[-1:] == ["UNITS"]:
            units = int(float(words[2]))
        elif keyword == "MACRO":
            if macro is not None:
                raise Stop(f"{path} holds more than one macro")
            macro = words[1]
            context.append("MACRO")
        elif keyword == "CLASS":
            if words[1:2] != ["BLOCK"]:
                raise Stop(f"{where}: the macro is of class {' '.join(words[1:])}, not BLOCK")
        elif keyword == "ORIGIN":
            if float(words[1]) != 0 or float(words[2]) != 0:
                raise Stop(f"{where}: the macro origin is not 0 0")
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = words[1].replace("\\", "")
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            context.append("PIN")
        elif keyword == "DIRECTION" and context[-1:] == ["PIN"]:
            pins[pin]["direction"] = words[1]
        elif keyword == "USE" and context[-1:] == ["PIN"]:
            pins[pin]["use"] = words[1]
        elif keyword == "PORT":
            context.append("PORT")
            layer = None
        elif keyword == "OBS":
            context.append("OBS")
            layer = None
        elif keyword == "LAYER" and context[-1:] in (["PORT"], ["OBS"]):
            layer = words[1]
        elif keyword == "RECT" and context[-1:] in (["PORT"], ["OBS"]) and layer:
            if len(words) not in (5, 7) or (len(words) == 7 and words[1] != "MASK"):
                raise Stop(f"{where}: unparsed rectangle: {raw.strip()}")
            try:
                values = [float(value) for value in words[-4:]]
            except ValueError:
                raise Stop(f"{where}: unparsed rectangle: {raw.strip()}")
            shape = (layer, min(values[0], values[2]), min(values[1], values[3]),
                     max(values[0], values[2]), max(values[1], values[3]))
            if context[-1] == "PORT":
                pins[pin]["shapes"].append(shape)
            else:
                obstructions.append(shape)
        elif keyword == "END":
            if not context:
                if words[1:2] == ["LIBRARY"]:
                    continue
                raise Stop(f"{where}: END outside any statement")
            closed = context.pop()
            if closed in ("PIN", "MACRO") and len(words) < 2:
                raise Stop(f"{where}: END of {closed} without a name")
        else:
            raise Stop(f"{where}: unparsed line: {raw.strip()}")
    if macro is None or size is None:
        raise Stop(f"{path} gives no macro or no size")
    if context:
        raise Stop(f"{path} ends inside {context[-1]}")
    if not pins:
        raise Stop(f"{path} has no pins")
    for name, data in pins.items():
        if not data["shapes"]:
            raise Stop(f"{path}: pin {name} has no shape")
    return {"macro": macro, "size": size, "units": units or 1000, "pins": pins, "obstructions": obstructions}


# FIGURES
def pin_edge(lef, shapes):
    width, height = lef["size"]
    touching = set()
    for _, x1, y1, x2, y2 in shapes:
        if y1 <= 0:
            touching.add("south")
        if x1 <= 0:
            touching.add("west")
        if x2 >= width:
            touching.add("east")
        if y2 >= height:
            touching.add("north")
    if len(touching) != 1:
        return None
    return touching.pop()


def signal_pins(lef):
    edges = collections.defaultdict(list)
    for name, data in lef["pins"].items():
        if data["use"] in ("POWER", "GROUND"):
            continue
        edge = pin_edge(lef, data["shapes"])
        if edge is None:
            raise Stop(f"pin {name} does not touch exactly one edge")
        layers = {shape[0] for shape in data["shapes"]}
        if len(layers) != 1:
            raise Stop(f"pin {name} has shapes on {len(layers)} layers")
        x = [value for shape in data["shapes"] for value in (shape[1], shape[3])]
        y = [value for shape in data["shapes"] for value in (shape[2], shape[4])]
        along = (min(x) + max(x)) / 2 if edge in ("south", "north") else (min(y) + max(y)) / 2
        across = (max(y) - min(y)) if edge in ("south", "north") else (max(x) - min(x))
        wide = (max(x) - min(x)) if edge in ("south", "north") else (max(y) - min(y))
        edges[edge].append({"name": name, "layer": layers.pop(), "along": along,
                            "width": wide, "depth": across})
    for pins in edges.values():
        pins.sort(key=lambda pin: pin["along"])
    return edges


def steps(values):
    return sorted({round(b - a, 4) for a, b in zip(values, values[1:])})


def describe_steps(values):
    found = steps(values)
    if not found:
        return "none"
    if len(found) == 1:
        return um(found[0])
    return f"{um(found[0])} to {um(found[-1])}"


def edges_rows(lef):
    rows = []
    edges = signal_pins(lef)
    for edge in ("south", "west", "north", "east"):
        pins = edges.get(edge)
        if not pins:
            continue
        layers = sorted({pin["layer"] for pin in pins})
        sizes = sorted({(round(pin["width"], 4), round(pin["depth"], 4)) for pin in pins})
        size = ", ".join(f"{um(width)} by {um(depth)}" for width, depth in sizes)
        rows.append([edge, ", ".join(layers), str(len(pins)), describe_steps([pin["along"] for pin in pins]),
                     um(pins[0]["along"]), um(pins[-1]["along"]), size])
    header = ["edge", "layer", "pins", "pitch (um)", "first centre (um)", "last centre (um)", "pin size (um)"]
    return header, rows


def south_order_rows(lef, groups):
    pins = signal_pins(lef).get("south", [])
    if not pins:
        raise Stop("the LEF has no pin on the south edge")
    owner = []
    for pin in pins:
        bus = re.sub(r"\[\d+\]$", "", pin["name"])
        matches = [index for index, (_, patterns) in enumerate(groups)
                   if any(fnmatch.fnmatchcase(bus, pattern) for pattern in patterns)]
        if len(matches) != 1:
            raise Stop(f"south pin {pin['name']} matches {len(matches)} interfaces of the table")
        owner.append(matches[0])
    problems = []
    for index in range(1, len(owner)):
        if owner[index] < owner[index - 1]:
            problems.append(f"{pins[index]['name']} of {groups[owner[index]][0]} lies east of "
                            f"{pins[index - 1]['name']} of {groups[owner[index - 1]][0]}, against the table's order")
    rows = []
    for index, (label, patterns) in enumerate(groups):
        members = [pin for pin, group in zip(pins, owner) if group == index]
        if not members:
            raise Stop(f"no south pin belongs to {label}")
        first = members[0]
        last = members[-1]
        rows.append([label, f"``{first['name']}``", f"``{last['name']}``", str(len(members)),
                     um(first["along"]), um(last["along"]), um(last["along"] - first["along"])])
    header = ["interface", "first pin (west)", "last pin (east)", "pins", "from x (um)", "to x (um)", "span (um)"]
    return header, rows, problems


def supply_rows(lef):
    rows = []
    for name, data in sorted(lef["pins"].items()):
        if data["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = collections.defaultdict(list)
        for shape in data["shapes"]:
            by_layer[shape[0]].append(shape[1:])
        for layer, boxes in sorted(by_layer.items()):
            vertical = all(y2 - y1 > x2 - x1 for x1, y1, x2, y2 in boxes)
            horizontal = all(x2 - x1 > y2 - y1 for x1, y1, x2, y2 in boxes)
            if not (vertical or horizontal):
                raise Stop(f"supply pin {name} on {layer} mixes vertical and horizontal shapes")
            if vertical:
                across, along = "x", "y"
                centres = sorted((x1 + x2) / 2 for x1, _, x2, _ in boxes)
                widths = {round(x2 - x1, 4) for x1, _, x2, _ in boxes}
                low = min(y1 for _, y1, _, _ in boxes)
                high = max(y2 for _, _, _, y2 in boxes)
            else:
                across, along = "y", "x"
                centres = sorted((y1 + y2) / 2 for _, y1, _, y2 in boxes)
                widths = {round(y2 - y1, 4) for _, y1, _, y2 in boxes}
                low = min(x1 for x1, _, _, _ in boxes)
                high = max(x2 for _, _, x2, _ in boxes)
            width = um(min(widths)) if len(widths) == 1 else f"{um(min(widths))} to {um(max(widths))}"
            rows.append([f"``{name}``", layer, "vertical" if vertical else "horizontal", str(len(boxes)), width,
                         describe_steps(centres), f"{across} = {um(centres[0])}",
                         f"{along} = {um(low)} to {um(high)}"])
    if not rows:
        raise Stop("the LEF has no supply pin")
    header = ["net", "layer", "direction", "straps", "width (um)", "pitch (um)", "first centre (um)", "extent (um)"]
    return header, rows


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1] + 1e-6:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


# Corridors are the gaps between obstruction strips that run the full length
# of the block. A corridor cut by the block's edge is placed from its inner
# side with the width of the inner ones.
def corridors(lef, layer):
    width, height = lef["size"]
    shapes = [shape[1:] for shape in lef["obstructions"] if shape[0] == layer]
    rows = [(y1, y2) for x1, y1, x2, y2 in shapes if x1 <= 0 and x2 >= width and y2 - y1 < height]
    columns = [(x1, x2) for x1, y1, x2, y2 in shapes if y1 <= 0 and y2 >= height and x2 - x1 < width]
    if rows and not columns:
        direction, strips, length = "horizontal", rows, height
    elif columns and not rows:
        direction, strips, length = "vertical", columns, width
    else:
        return None
    covered = merge(strips)
    gaps = []
    position = 0.0
    for low, high in covered:
        if low > position + 1e-6:
            gaps.append((position, low))
        position = max(position, high)
    if position < length - 1e-6:
        gaps.append((position, length))
    inner = [gap for gap in gaps if gap[0] > 0 and gap[1] < length]
    if not inner:
        raise Stop(f"{layer} has no open corridor between its strips")
    widths = {round(high - low, 4) for low, high in inner}
    if len(widths) != 1:
        raise Stop(f"the corridors on {layer} differ in width: {sorted(widths)}")
    corridor = widths.pop()
    centres = []
    for low, high in gaps:
        if low <= 0 and high < length:
            centres.append(high - corridor / 2)
        elif high >= length and low > 0:
            centres.append(low + corridor / 2)
        else:
            centres.append((low + high) / 2)
    return direction, corridor, centres


def reserved_rows(lef, every):
    rows = []
    for layer in sorted({shape[0] for shape in lef["obstructions"]}, key=layer_key):
        found = corridors(lef, layer)
        if found is None:
            continue
        direction, corridor, centres = found
        axis = "y" if direction == "horizontal" else "x"
        period = steps(centres)
        if len(period) != 1:
            raise Stop(f"the corridors on {layer} are not evenly spaced: {period}")
        rows.append([layer, direction, str(len(centres)), f"{axis} = {um(centres[0])}", f"{axis} = {um(centres[-1])}",
                     um(period[0]), um(period[0] / every), um(corridor)])
    if not rows:
        raise Stop("no layer of the LEF leaves open corridors")
    header = ["layer", "direction", "tracks", "first track", "last track", "period (um)", "track pitch (um)",
              "open corridor (um)"]
    return header, rows


def layer_key(name):
    match = re.fullmatch(r"M(\d+)", name)
    return (0, int(match.group(1))) if match else (1, name)


def layers_rows(lef):
    width, height = lef["size"]
    edges = signal_pins(lef)
    pins_on = collections.defaultdict(list)
    for edge in ("south", "west", "north", "east"):
        for layer in sorted({pin["layer"] for pin in edges.get(edge, [])}):
            pins_on[layer].append(f"{edge} edge signals")
    for name, data in sorted(lef["pins"].items()):
        if data["use"] in ("POWER", "GROUND"):
            for layer in sorted({shape[0] for shape in data["shapes"]}):
                pins_on[layer].append(f"``{name}``")
    rows = []
    for layer in sorted({shape[0] for shape in lef["obstructions"]} | set(pins_on), key=layer_key):
        if not re.fullmatch(r"M\d+", layer):
            continue
        shapes = [shape[1:] for shape in lef["obstructions"] if shape[0] == layer]
        if any(x1 <= 0 and y1 <= 0 and x2 >= width and y2 >= height for x1, y1, x2, y2 in shapes):
            covered = "the whole block"
        elif corridors(lef, layer) is not None:
            covered = "all but the reserved-track corridors"
        elif shapes:
            thin = {round(min(x2 - x1, y2 - y1), 4) for x1, y1, x2, y2 in shapes}
            widths = um(min(thin)) if len(thin) == 1 else f"{um(min(thin))} to {um(max(thin))}"
            covered = f"{len(shapes)} grid shapes, {widths} um wide"
        else:
            covered = "none"
        rows.append([layer, ", ".join(pins_on.get(layer, [])) or "none", covered])
    header = ["layer", "pins", "obstructions"]
    return header, rows


# RST TABLES
def render(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    border = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [border, line(header), border] + [line(row) for row in rows] + [border]


def parse_table(lines, where):
    borders = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)*", line.strip())]
    if len(borders) != 3:
        raise Stop(f"{where}: the table is not a simple table with one header row")
    spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        cells = []
        for index, (start, end) in enumerate(spans):
            stop = spans[index + 1][0] if index + 1 < len(spans) else len(line)
            cells.append(line[start:stop].strip())
        rows.append(cells)
    return rows


def find_blocks(lines, path):
    blocks = []
    index = 0
    while index < len(lines):
        match = BEGIN.match(lines[index])
        if match:
            kind = match.group(1)
            if kind not in KINDS:
                raise Stop(f"{path}:{index + 1}: unknown table {kind}")
            try:
                end = lines.index(END, index + 1)
            except ValueError:
                raise Stop(f"{path}:{index + 1}: the {kind} table has no end line")
            blocks.append((kind, index, end))
            index = end
        index += 1
    return blocks


def interfaces(table_rows, where):
    groups = []
    for row in table_rows:
        patterns = re.findall(r"``([^`]+)``", row[1] if len(row) > 1 else "")
        if not row[0] or not patterns:
            raise Stop(f"{where}: a row gives no interface or no ports: {row}")
        groups.append((row[0], patterns))
    return groups


def build_block(kind, lef, old_lines, every, where):
    problems = []
    if kind == "edges":
        header, rows = edges_rows(lef)
        table = render(header, rows)
    elif kind == "south-order":
        groups = interfaces(parse_table(old_lines, where), where)
        header, rows, problems = south_order_rows(lef, groups)
        patterns = {label: ", ".join(f"``{pattern}``" for pattern in found) for label, found in groups}
        header = header[:1] + ["ports"] + header[1:]
        rows = [row[:1] + [patterns[row[0]]] + row[1:] for row in rows]
        table = render(header, rows)
    elif kind == "supply":
        table = render(*supply_rows(lef))
    elif kind == "reserved-tracks":
        table = render(*reserved_rows(lef, every))
    else:
        table = render(*layers_rows(lef))
    return [""] + table + [""], problems


def sections(lines):
    found = {}
    for index in range(len(lines) - 1):
        underline = lines[index + 1]
        if lines[index].strip() and re.fullmatch(r"-{3,}", underline) and len(underline) >= len(lines[index].strip()):
            found[lines[index].strip()] = index
    ordered = sorted(found.items(), key=lambda item: item[1])
    spans = {}
    for position, (title, start) in enumerate(ordered):
        end = ordered[position + 1][1] if position + 1 < len(ordered) else len(lines)
        spans[title] = (start, end)
    return spans


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--notes", required=True)
    parser.add_argument("--every", type=int, required=True, help="every n-th track is reserved")
    parser.add_argument("--write", action="store_true", help="rewrite the tables in place")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        lines = read_text(args.notes).splitlines()
        blocks = find_blocks(lines, args.notes)
        kinds = [kind for kind, _, _ in blocks]
        missing = [kind for kind in KINDS if kind not in kinds]
        if missing:
            raise Stop(f"{args.notes} has no {', '.join(missing)} table")
        print(f"{TOOL}: {lef['macro']}, {lef['size'][0]} by {lef['size'][1]} um, {len(lef['pins'])} pins, "
              f"{len(lef['obstructions'])} obstruction shapes")

        misses = 0
        output = []
        position = 0
        written = set()
        for kind, begin, end in blocks:
            where = f"{args.notes}:{begin + 1}"
            old = lines[begin + 1:end]
            new, problems = build_block(kind, lef, old, args.every, where)
            for problem in problems:
                print(f"{TOOL}: MISS south-order: {problem}")
            misses += len(problems)
            output += lines[position:begin + 1] + new
            position = end
            if old != new:
                written.add(kind)
                if not args.write:
                    misses += 1
                    old_rows = [line for line in old if line.strip()]
                    new_rows = [line for line in new if line.strip()]
                    shown = 0
                    for old_line, new_line in zip(old_rows, new_rows):
                        if old_line != new_line and shown < 5:
                            print(f"{TOOL}: MISS {kind}: the notes give\n    {old_line}\n  the LEF gives\n    {new_line}")
                            shown += 1
                    if len(old_rows) != len(new_rows):
                        print(f"{TOOL}: MISS {kind}: the notes give {len(old_rows)} lines, the LEF {len(new_rows)}")
            elif not problems:
                print(f"{TOOL}: {kind}: agrees with the LEF")
        output += lines[position:]

        # Figures of this kind belong in the written tables alone.
        spans = sections(lines)
        inside = set()
        for _, begin, end in blocks:
            inside.update(range(begin, end + 1))
        for title in GUARDED_SECTIONS:
            if title not in spans:
                raise Stop(f"{args.notes} has no section {title}")
            start, end = spans[title]
            for index in range(start, end):
                if index in inside:
                    continue
                for pattern in (LENGTH, PIN_COUNT):
                    for match in pattern.finditer(lines[index]):
                        print(f"{TOOL}: MISS {args.notes}:{index + 1} ({title}) gives '{match.group(0)}' "
                              f"outside the tables written from the LEF")
                        misses += 1
    except Stop as error:
        print(f"{TOOL}: {error}")
        return 2

    if args.write:
        if written:
            with open(args.notes, "w") as handle:
                handle.write("\n".join(output) + "\n")
            print(f"{TOOL}: rewrote the {', '.join(sorted(written))} tables of {args.notes}")
        else:
            print(f"{TOOL}: every table of {args.notes} already agrees with the LEF")
        return 1 if misses else 0
    if misses:
        print(f"{TOOL}: {misses} misses in {args.notes} against {args.lef}")
        return 1
    print(f"{TOOL}: every figure of {args.notes} on pins, layers, straps and reserved tracks agrees with {args.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
