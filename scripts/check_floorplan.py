#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict

ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
BUFFER_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")


class Misses:
    def __init__(self):
        self.lines = []

    def add(self, message):
        self.lines.append(message)


def stop(message):
    print(f"check_floorplan: {message}")
    sys.exit(2)


def read_settings(path):
    settings = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^([A-Z0-9_]+)\s*=\s*(.*?)\s*$", line)
                if match and "$(" not in match.group(2):
                    settings[match.group(1)] = match.group(2)
    except OSError as error:
        stop(f"cannot read settings {path}: {error}")
    return settings


def setting(settings, key, kind=str):
    if key not in settings:
        stop(f"settings lack {key}")
    try:
        return kind(settings[key])
    except ValueError:
        stop(f"setting {key} = {settings[key]} is not a {kind.__name__}")


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            stop(f"cannot read LEF {path}: {error}")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            if not size or not kind:
                stop(f"{path}: macro {name} has no SIZE or CLASS")
            masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1), pins)
    if not masters:
        stop("no LEF masters read")
    return masters


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        stop(f"the DEF has no {name} section")
    return match.group(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read DEF {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        stop(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"scale": scale, "die": [int(value) / scale for value in die.groups()]}

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, _ = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))
    if not rows:
        stop(f"{path} has no rows")
    design["rows"] = rows

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if not place:
            stop(f"component {name} is not placed")
        components[name] = (master, int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
    design["components"] = components

    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section(text, "PINS"), re.S | re.M):
        name, net, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        use = re.search(r"\+ USE (\w+)", rest)
        pins[name] = {
            "net": net,
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.S | re.M):
        name, rest = match.groups()
        nets[name] = {
            "terms": re.findall(r"\( (\S+) (\S+) \)", rest),
            "layers": set(re.findall(r"(?:ROUTED|NEW) (M\d+)", rest)),
        }
    design["nets"] = nets

    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    design["soft_blockages"] = []
    if blockages:
        for match in re.finditer(r"- PLACEMENT \+ SOFT\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1)):
            design["soft_blockages"].append([int(value) / scale for value in match.groups()])
    return design


def box_of(design, masters, name):
    master, x, y, orient = design["components"][name]
    width, height = masters[master][0], masters[master][1]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_outline(design, settings, misses):
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    if abs(width - 2 * height) > 0.002:
        misses.add(f"outline {width:.3f} x {height:.3f} um is not 2:1 with the long edge south")
    margin = setting(settings, "CORE_MARGIN", float)
    site_width = 0.054
    row_height = 0.27
    core_width = setting(settings, "CORE_SITES", int) * site_width
    core_height = setting(settings, "CORE_ROWS", int) * row_height
    if abs(width - core_width - 2 * margin) > 0.002 or abs(height - core_height - 2 * margin) > 0.002:
        misses.add(f"outline {width:.3f} x {height:.3f} um differs from the settings' fixed outline")
    return (x1 + margin, y1 + margin, x1 + margin + core_width, y1 + margin + core_height)


def check_utilization(design, masters, core, settings, misses):
    target = setting(settings, "UTILIZATION", float)
    growth = setting(settings, "UTILIZATION_GROWTH", float)
    area = 0.0
    for name, (master, _, _, _) in design["components"].items():
        if master not in masters:
            misses.add(f"component {name} has an unknown master {master}")
            continue
        width, height, kind, _ = masters[master]
        if "WELLTAP" in kind or "SPACER" in kind or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    print(f"check_floorplan: utilization {utilization:.3f} of the fixed core ({area:.0f} of {core_area:.0f} um2)")
    if utilization < target - 0.01 or utilization > target + growth:
        misses.add(f"utilization {utilization:.3f} lies outside {target:.2f} to {target + growth:.2f}")


def check_macros(design, masters, core, settings, misses):
    halo = setting(settings, "MACRO_HALO", float)
    channel = setting(settings, "MACRO_CHANNEL", float)
    macros = {name: box_of(design, masters, name) for name, (master, *_rest) in design["components"].items()
              if masters.get(master, (0, 0, ""))[2] == "BLOCK"}
    if len(macros) != 8:
        misses.add(f"{len(macros)} macros placed, 8 expected")

    order = []
    for entry in setting(settings, "MACRO_PAIRS").split():
        bank = entry.split(":")[0]
        pair = sorted(name for name in macros if f"u_{bank}" in name)
        if len(pair) != 2:
            misses.add(f"pair {bank} has {len(pair)} macros")
            continue
        west, east = sorted(pair, key=lambda name: macros[name][0])
        for name, wanted in ((west, "MY"), (east, "R0")):
            orient = ORIENT_NAMES.get(design["components"][name][3], "?")
            if orient != wanted:
                misses.add(f"{name} is {orient}, {wanted} expected")
        gap = macros[east][0] - macros[west][2]
        if abs(gap - channel) > 0.2:
            misses.add(f"channel of pair {bank} is {gap:.2f} um, {channel} expected")
        order.append((macros[west][0], bank))
    if [bank for _, bank in sorted(order)] != [bank for _, bank in order]:
        misses.add(f"pairs run {[bank for _, bank in sorted(order)]} west to east")

    for name, box in macros.items():
        if box[0] < core[0] or box[2] > core[2] or box[1] < core[1] or box[3] > core[3]:
            misses.add(f"{name} lies outside the core")
        if core[3] - box[3] > 2.2:
            misses.add(f"{name} ends {core[3] - box[3]:.2f} um below the north edge of the core")
        for other, other_box in macros.items():
            if other < name and box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                misses.add(f"{name} overlaps {other}")

    # Keep-outs: no row and no cell within the halo of a macro.
    keepouts = [(b[0] - halo + 0.001, b[1] - halo + 0.001, b[2] + halo - 0.001, b[3] + halo - 0.001) for b in macros.values()]
    for site, x, y, length in design["rows"]:
        for keepout in keepouts:
            if x < keepout[2] and keepout[0] < x + length and y < keepout[3] and keepout[1] < y + 0.27:
                misses.add(f"row at {x:.2f} {y:.2f} enters a macro halo")
                break
    intruders = 0
    for name in design["components"]:
        if name in macros:
            continue
        box = box_of(design, masters, name)
        if any(box[0] < k[2] and k[0] < box[2] and box[1] < k[3] and k[1] < box[3] for k in keepouts):
            intruders += 1
    if intruders:
        misses.add(f"{intruders} cells lie within a macro halo")


def interface_south_order(path):
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    match = re.search(r"list-table:: South edge, west to east(.*?)\n\.\. ", text, re.S)
    if not match:
        stop(f"{path} has no south edge table")
    names = []
    for row in re.findall(r"^   \* - (.+)$", match.group(1), re.M):
        names += re.findall(r"``([a-z0-9_]+)``", row)
        if "wbN_" in row:
            names += ["wb0_", "wb1_", "wb2_"]
    names = [name for name in names if name not in ("port",)]
    if not names:
        stop(f"{path}: the south edge table lists no ports")
    return names


def group_of(name, order):
    base = re.sub(r"\[\d+\]$", "", name)
    for index, prefix in enumerate(order):
        if base == prefix or (prefix.endswith("_") and base.startswith(prefix)):
            return index
    return None


def check_pins(design, settings, interface, misses):
    x1, y1, x2, y2 = design["die"]
    south_order = setting(settings, "SOUTH_ORDER").split()
    west_order = setting(settings, "WEST_ORDER").split()
    top_layer = int(setting(settings, "SIGNAL_LAYERS").split("-")[1].lstrip("M"))

    # The settings' groups must follow the interface's own order.
    doc_groups = []
    for name in interface_south_order(interface):
        group = group_of(name, south_order)
        if group is None and not name.endswith("N_"):
            misses.add(f"south port {name} of the interface is in no group of SOUTH_ORDER")
        elif group is not None and group not in doc_groups:
            doc_groups.append(group)
    if doc_groups != sorted(doc_groups):
        misses.add(f"SOUTH_ORDER differs from the interface order: {[south_order[g] for g in doc_groups]}")

    south, west = [], []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None or pin["layer"] is None:
            misses.add(f"pin {name} is not placed")
            continue
        layer = int(pin["layer"].lstrip("M")) if re.match(r"M\d+$", pin["layer"]) else 99
        if layer > min(top_layer, 7):
            misses.add(f"pin {name} is on {pin['layer']}, above M7")
        x, y = pin["location"]
        if y - y1 < 0.5:
            south.append((x, name))
        elif x - x1 < 0.5:
            west.append((y, name))
        else:
            misses.add(f"pin {name} is on neither the south nor the west edge")

    south.sort()
    groups = []
    for x, name in south:
        group = group_of(name, south_order)
        if group is None:
            misses.add(f"{name} is on the south edge but in no south group")
            continue
        groups.append(group)
    if groups != sorted(groups):
        misses.add("south pins are out of the interface order west to east")
    names = [name for _, name in south]
    for first, second in (("lp2_req_valid", "dc_rx_valid"),):
        if first in names and second in names:
            if abs(names.index(first) - names.index(second)) != 1:
                misses.add(f"{first} and {second} are not side by side")
        else:
            misses.add(f"{first} or {second} is missing from the south edge")
    for _, name in west:
        if group_of(name, west_order) is None:
            misses.add(f"{name} is on the west edge but in no west group")
    print(f"check_floorplan: {len(south)} south pins, {len(west)} west pins")


def check_layers(design, settings, misses):
    low, high = setting(settings, "SIGNAL_LAYERS").split("-")
    if int(high.lstrip("M")) > 7:
        misses.add(f"signal layers {low}-{high} reach above M7")
    for name, net in design["nets"].items():
        above = [layer for layer in net["layers"] if int(layer.lstrip("M")) > 7]
        if above:
            misses.add(f"signal net {name} is routed on {above}")


def check_scan(design, masters, settings, misses):
    components = design["components"]
    terms = defaultdict(dict)
    for net_name, net in design["nets"].items():
        for owner, pin in net["terms"]:
            terms[owner][pin] = net_name
    port_nets = {name: pin["net"] for name, pin in design["pins"].items()}

    def pin_direction(component, pin):
        return masters[components[component][0]][3].get(pin, "INPUT")

    def driver(net_name):
        for owner, pin in design["nets"][net_name]["terms"]:
            if owner == "PIN":
                if pin in port_nets and pin in ("clk", "hclk"):
                    return ("PIN", pin)
                continue
            if pin_direction(owner, pin) == "OUTPUT":
                return (owner, pin)
        return None

    def clock_domain(component, depth=0):
        net_name = terms[component].get("CLK") or terms[component].get("A")
        if net_name is None or depth > 30:
            return None
        source = driver(net_name)
        if source is None:
            return None
        if source[0] == "PIN":
            return source[1]
        return clock_domain(source[0], depth + 1)

    def next_scan_inputs(net_name, depth=0):
        found = []
        for owner, pin in design["nets"][net_name]["terms"]:
            if owner == "PIN":
                found.append(("PIN", pin))
            elif pin == "SI":
                found.append((owner, pin))
            elif depth < 16 and pin == "A" and BUFFER_CELLS.match(components[owner][0]) and "Y" in terms[owner]:
                found += next_scan_inputs(terms[owner]["Y"], depth + 1)
        return found

    chains = setting(settings, "SCAN_CHAINS", int)
    scan_flops = {name for name, (master, *_r) in components.items() if "SI" in masters[master][3]}
    seen = set()
    for index in range(chains):
        port = f"scan_in[{index}]"
        if port not in port_nets:
            misses.add(f"no port {port}")
            continue
        current = [item for item in next_scan_inputs(port_nets[port]) if item[1] == "SI"]
        domains = set()
        length = 0
        ended = False
        while len(current) == 1 and length <= len(scan_flops):
            flop = current[0][0]
            if flop in seen:
                misses.add(f"chain {index} meets {flop} twice")
                break
            seen.add(flop)
            domains.add(clock_domain(flop))
            length += 1
            out_net = terms[flop].get("QN")
            if out_net is None:
                break
            following = next_scan_inputs(out_net)
            if ("PIN", f"scan_out[{index}]") in following:
                ended = True
                break
            current = [item for item in following if item[1] == "SI"]
        if not ended:
            misses.add(f"chain {index} does not reach scan_out[{index}] ({length} flops traced)")
        if len(domains) != 1 or None in domains:
            misses.add(f"chain {index} has clock domains {sorted(str(d) for d in domains)}")
        print(f"check_floorplan: chain {index}: {length} flops on {sorted(str(d) for d in domains)}")
    if scan_flops - seen:
        misses.add(f"{len(scan_flops - seen)} scan flops are in no chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    misses = Misses()

    core = check_outline(design, settings, misses)
    check_utilization(design, masters, core, settings, misses)
    check_macros(design, masters, core, settings, misses)
    check_pins(design, settings, args.interface, misses)
    check_layers(design, settings, misses)
    check_scan(design, masters, settings, misses)

    for line in misses.lines:
        print(f"check_floorplan: MISS {line}")
    if misses.lines:
        print(f"check_floorplan: {os.path.basename(args.def_file)} fails {len(misses.lines)} floorplan rules")
        return 1
    print(f"check_floorplan: {os.path.basename(args.def_file)} meets the floorplan and scan rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
