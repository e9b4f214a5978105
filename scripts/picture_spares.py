#!/usr/bin/env python3

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

GROUP = re.compile(r"^group (\d+) source (\S+) clock (\S+) point \S+ \S+ box (\S+) (\S+) (\S+) (\S+)$")
SPARE = re.compile(r"^spare \S+ \S+ \S+ \S+ \S+$")

# Routing layers drawn under the groups, by GDS layer number
SHOWN = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5"}
COLOURS = {"clk": 0xff2020, "hclk": 0x20a0ff}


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--margin", type=float, default=0.8, help="um drawn round each group")
    args = parser.parse_args()

    groups = read_groups(args.report)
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

    view.add_missing_layers()
    marker_layers = {layout.get_info(layer).layer: clock for clock, layer in markers.items()}
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        info = layout.get_info(properties.layer_index())
        if info.layer in marker_layers:
            colour = COLOURS.get(marker_layers[info.layer], 0xffff00)
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0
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


if __name__ == "__main__":
    main()
