#!/usr/bin/env python3

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

GROUP = re.compile(r"^group (\d+) source (\S+) clock (\S+) point \S+ \S+ box (\S+) (\S+) (\S+) (\S+)$")
SPARE = re.compile(r"^spare \S+ \S+ \S+ \S+ \S+$")
SPARE_PLACE = re.compile(r"^spare (\S+) \S+ (\S+) (\S+) \S+$")
NEW_NET_PREFIX = "metal_"

# Routing layers drawn under the groups, by GDS layer number
SHOWN = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5"}
COLOURS = {"clk": 0xff2020, "hclk": 0x20a0ff}
USED_COLOUR = 0xffffff
NET_COLOUR = 0x40ff40
# A used spare is drawn as a square of this side round its place, and a new
# net's segments this wide, so that both show at the picture's scale.
USED_SIDE = 2.4
NET_WIDTH = 0.4


def read_groups(path):
    groups = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"picture_spares: cannot read {path}: {error}")
    for line in lines:
        match = GROUP.match(line)
        if match:
            number, source, clock, *box = match.groups()
            groups.append((clock, [float(value) for value in box]))
        elif line and not SPARE.match(line):
            sys.exit(f"picture_spares: unparsed line in {path}: {line}")
    if not groups:
        sys.exit(f"picture_spares: no group in {path}")
    return groups


def read_places(path):
    places = {}
    for line in open(path).read().splitlines():
        match = SPARE_PLACE.match(line)
        if match:
            places[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return places


def read_mapping(path):
    used = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"picture_spares: cannot read {path}: {error}")
    for line in lines:
        words = line.split("#", 1)[0].split()
        if words and words[0] == "use" and len(words) >= 4:
            used.append(words[1])
        elif words and words[0] != "move":
            sys.exit(f"picture_spares: unparsed line in {path}: {line}")
    if not used:
        sys.exit(f"picture_spares: {path} uses no spare")
    return used


def net_segments(path, prefix):
    # Wire segments of the nets whose names start with prefix, in um, from the
    # routing statements of the DEF's NETS section
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"picture_spares: cannot read {path}: {error}")
    scale = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if not scale or start < 0 or end < 0:
        sys.exit(f"picture_spares: {path} has no UNITS or NETS section")
    scale = int(scale.group(1))
    segments = {}
    for entry in text[start:end].split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-" or not words[1].startswith(prefix):
            continue
        lines = segments.setdefault(words[1], [])
        points = []
        first = next((index for index, word in enumerate(words) if word in ("ROUTED", "FIXED", "COVER")), len(words))
        for index, word in enumerate(words[first:], first):
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                points = []
            elif word == "(" and index + 2 < len(words):
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (None, None)
                point = (last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale)
                if points and words[index - 1] != "RECT":
                    lines.append((points[-1], point))
                points.append(point)
    if not segments:
        sys.exit(f"picture_spares: no net of {path} starts with {prefix}")
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--margin", type=float, default=0.8, help="um drawn round each group")
    parser.add_argument("--mapping", help="assignment of a metal-only fix, whose used spares are marked")
    parser.add_argument("--def", dest="def_file", help="the fix's DEF, whose new nets are drawn")
    args = parser.parse_args()
    if bool(args.mapping) != bool(args.def_file):
        sys.exit("picture_spares: --mapping and --def go together")

    groups = read_groups(args.report)
    used = read_mapping(args.mapping) if args.mapping else []
    places = read_places(args.report)
    missing = [name for name in used if name not in places]
    if missing:
        sys.exit(f"picture_spares: {missing[0]} of the assignment is not in {args.report}")
    segments = net_segments(args.def_file, NEW_NET_PREFIX) if args.def_file else {}
    view = lay.LayoutView()
    try:
        index = view.load_layout(args.gds, True)
    except RuntimeError as error:
        sys.exit(f"picture_spares: cannot read {args.gds}: {error}")
    layout = view.cellview(index).layout()
    top = layout.top_cell()

    # Each group is a thin row segment, so it is drawn with a margin to show.
    markers = {}
    for clock, (x0, y0, x1, y1) in groups:
        if clock not in markers:
            markers[clock] = layout.layer(1000 + len(markers), 0)
        top.shapes(markers[clock]).insert(db.DBox(x0 - args.margin, y0 - args.margin,
                                                  x1 + args.margin, y1 + args.margin))

    # Used spares and new nets go on layers of their own, above the groups.
    if used:
        markers["used"] = layout.layer(1100, 0)
        for name in used:
            x, y = places[name]
            top.shapes(markers["used"]).insert(db.DBox(x - USED_SIDE / 2, y - USED_SIDE / 2,
                                                       x + USED_SIDE / 2, y + USED_SIDE / 2))
        markers["net"] = layout.layer(1101, 0)
        for lines in segments.values():
            for (x0, y0), (x1, y1) in lines:
                top.shapes(markers["net"]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], NET_WIDTH))

    view.add_missing_layers()
    marker_layers = {layout.get_info(layer).layer: clock for clock, layer in markers.items()}
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        info = layout.get_info(properties.layer_index())
        if info.layer in marker_layers:
            colour = {"used": USED_COLOUR, "net": NET_COLOUR}.get(marker_layers[info.layer],
                                                                  COLOURS.get(marker_layers[info.layer], 0xffff00))
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0
            # A used spare's square is hollow, so that its group shows inside.
            if marker_layers[info.layer] == "used":
                properties.dither_pattern = 1
                properties.width = 2
            properties.visible = True
        else:
            properties.visible = info.layer in SHOWN and info.datatype == 0
            properties.dither_pattern = 1
        view.set_layer_properties(node, properties)
        node.next()

    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"picture_spares: {len(groups)} groups drawn on {args.gds} in {args.out}")
    if used:
        print(f"picture_spares: {len(used)} used spares and {len(segments)} new nets marked")


if __name__ == "__main__":
    main()
