#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

# The insertion report gives orientations by their database names.
DEF_ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INVERTERS = re.compile(r"^(INV|CKINV)")
GROUP_LINE = re.compile(r"^group (\d+) source (\S+) clock (\S+) point (-?[\d.]+) (-?[\d.]+) "
                        r"box (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$")
SPARE_LINE = re.compile(r"^spare (spare\.g(\d+)\.\S+) (\S+) (-?[\d.]+) (-?[\d.]+) (\S+)$")
TRACE_LIMIT = 64
CONE_LIMIT = 4000
NEW_NET_PREFIX = "metal_"
LISTED_MISSES = 10


def stop(message):
    print(f"check_spares: {message}")
    sys.exit(2)


# INPUTS

def read_settings(path):
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read settings {path}: {error}")
    settings = {}
    for line in text.replace("\\\n", " ").splitlines():
        match = re.match(r"^([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, key, kind=str):
    if key not in settings or not settings[key]:
        stop(f"settings lack {key}")
    try:
        return kind(settings[key])
    except ValueError:
        stop(f"setting {key} = {settings[key]} is not a {kind.__name__}")


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.inputs = []
        self.outputs = []

    def is_buffer(self):
        return len(self.inputs) == 1 and len(self.outputs) == 1

    def is_scan_flop(self):
        return "SI" in self.inputs and "SE" in self.inputs and "CLK" in self.inputs and bool(self.outputs)


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            stop(f"cannot read LEF {path}: {error}")
        master = None
        pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if master is None:
                if words[0] == "MACRO" and len(words) == 2:
                    master = Master(words[1])
                    pin = None
                continue
            if pin is not None:
                if words[0] in ("DIRECTION", "USE") and len(words) > 1:
                    pin[words[0]] = words[1]
                elif words[:2] == ["END", pin["name"]]:
                    if pin["USE"] not in ("POWER", "GROUND"):
                        if pin["DIRECTION"] == "INPUT":
                            master.inputs.append(pin["name"])
                        elif pin["DIRECTION"] == "OUTPUT":
                            master.outputs.append(pin["name"])
                    pin = None
                continue
            if words[0] == "CLASS" and len(words) > 1:
                master.kind = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                master.size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = {"name": words[1], "DIRECTION": "INPUT", "USE": "SIGNAL"}
            elif words[:2] == ["END", master.name]:
                if master.size is None or master.kind is None:
                    stop(f"{path}: macro {master.name} has no SIZE or CLASS")
                masters[master.name] = master
                master = None
        if master is not None:
            stop(f"{path}: macro {master.name} has no END")
    if not masters:
        stop("no LEF masters read")
    return masters


def parse_terms(name, words):
    terms = []
    index = 0
    while index < len(words):
        if words[index] == "+":
            break
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            stop(f"net {name} has an unparsed connection near '{' '.join(words[index:index + 4])}'")
        terms.append((words[index + 1], words[index + 2]))
        index += 4
    return terms


class Design:
    def __init__(self):
        self.scale = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.connections = defaultdict(dict)
        self.masters = {}

    def add_statement(self, section, words):
        if len(words) < 2 or words[0] != "-":
            stop(f"unparsed {section} statement '{' '.join(words[:6])}'")
        name = words[1]
        if section == "COMPONENTS":
            if len(words) < 3:
                stop(f"component {name} has no master")
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER") and index + 5 < len(words) and words[index + 1] == "(":
                    place = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
                    break
            status, x, y, orient = place if place else ("UNPLACED", None, None, None)
            self.components[name] = (words[2], x, y, orient, status)
        elif section == "PINS":
            net = words[words.index("NET") + 1] if "NET" in words[:-1] else None
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words[:-1] else "INPUT"
            self.pins[name] = (net, direction)
        else:
            terms = parse_terms(name, words[2:])
            self.nets[name] = terms
            for owner, pin in terms:
                if owner == "PIN":
                    continue
                if pin in self.connections[owner]:
                    stop(f"{owner}/{pin} is on two nets, {self.connections[owner][pin]} and {name}")
                self.connections[owner][pin] = name

    def master(self, component):
        return self.masters[self.components[component][0]]

    def drivers(self, net):
        found = []
        for owner, pin in self.nets.get(net, []):
            if owner == "PIN":
                if self.pins.get(pin, (None, None))[1] == "INPUT":
                    found.append((owner, pin))
            elif pin in self.master(owner).outputs:
                found.append((owner, pin))
        return found


def read_def(path, masters):
    try:
        handle = open(path)
    except OSError as error:
        stop(f"cannot read DEF {path}: {error}")
    design = Design()
    design.masters = masters
    seen = set()
    section = None
    words = []
    skipping = False
    with handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design.scale = int(line.split()[3])
                elif line.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                    section = line.split()[0]
                    seen.add(section)
                continue
            if line.startswith("END "):
                if words:
                    stop(f"{section} ends inside a statement")
                section = None
                continue

            # Routed wiring is skipped after the connections of each net.
            if skipping:
                if line.rstrip().endswith(";"):
                    design.add_statement(section, words)
                    words = []
                    skipping = False
                continue
            tokens = line.split()
            if section == "NETS" and "+" in tokens:
                words += tokens[:tokens.index("+")]
                if tokens[-1] == ";":
                    design.add_statement(section, words)
                    words = []
                else:
                    skipping = True
                continue
            words += tokens
            if words and words[-1] == ";":
                design.add_statement(section, words[:-1])
                words = []
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in seen:
            stop(f"{path} has no {name} section")
    if design.scale is None:
        stop(f"{path} has no UNITS")

    unknown = sorted({master for master, *_rest in design.components.values() if master not in masters})
    if unknown:
        stop(f"{len(unknown)} masters of the DEF are in no LEF, first {unknown[0]}")
    strangers = sorted(owner for owner in design.connections if owner not in design.components)
    if strangers:
        stop(f"nets connect {len(strangers)} components that the DEF does not place, first {strangers[0]}")
    return design


class Group:
    def __init__(self, number, clock, box):
        self.number = number
        self.clock = clock
        self.box = box
        self.spares = []
        self.complete = False


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read report {path}: {error}")
    groups = {}
    group = None
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = GROUP_LINE.match(line)
        if match:
            key = int(match.group(1))
            if key in groups:
                stop(f"{path}:{number}: group {match.group(1)} appears twice")
            group = Group(key, match.group(3), [float(value) for value in match.groups()[5:9]])
            groups[key] = group
            continue
        match = SPARE_LINE.match(line)
        if not match or group is None:
            stop(f"{path}:{number}: unparsed line '{line}'")
        name, key, master, x, y, orient = match.groups()
        group.spares.append((name, int(key), master, float(x), float(y), orient))
    if not groups:
        stop(f"{path} lists no spare group")
    return groups


class Mapping:
    def __init__(self):
        self.uses = {}
        self.moves = []

    def new_nets(self):
        nets = {net for _, pins in self.uses.values() for _, net in pins}
        nets |= {net for _, _, net in self.moves}
        return {net for net in nets if net.startswith(NEW_NET_PREFIX)}


def read_mapping(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read mapping {path}: {error}")
    mapping = Mapping()
    moved = set()
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "use" and len(words) >= 4:
            spare, master = words[1], words[2]
            if spare in mapping.uses:
                stop(f"{path}:{number}: {spare} is used twice")
            pins = []
            for item in words[3:]:
                pin, equals, net = item.partition("=")
                if not equals or not pin or not net or "=" in net:
                    stop(f"{path}:{number}: unparsed pin '{item}'")
                if pin in (name for name, _ in pins):
                    stop(f"{path}:{number}: {spare}/{pin} is listed twice")
                pins.append((pin, net))
            mapping.uses[spare] = (master, pins)
        elif words[0] == "move" and len(words) == 4:
            if (words[1], words[2]) in moved:
                stop(f"{path}:{number}: {words[1]}/{words[2]} is moved twice")
            moved.add((words[1], words[2]))
            mapping.moves.append(tuple(words[1:]))
        else:
            stop(f"{path}:{number}: unparsed line '{line}'")
    if not mapping.uses:
        stop(f"{path} uses no spare")
    return mapping


# CHECKS

def check_mix(design, groups, mix):
    misses = []
    listed = {}
    for group in groups.values():
        masters = Counter(master for _, _, master, *_rest in group.spares)
        complete = masters == mix
        if not complete:
            extra = ", ".join(f"{count} {master}" for master, count in sorted((masters - mix).items())) or "none"
            short = ", ".join(f"{count} {master}" for master, count in sorted((mix - masters).items())) or "none"
            misses.append(f"group {group.number:02d} differs from the mix, extra {extra}, short {short}")
        for name, key, master, *_rest in group.spares:
            if key != group.number:
                misses.append(f"{name} is listed under group {group.number:02d}")
                complete = False
            if name in listed:
                misses.append(f"{name} is listed twice")
                complete = False
            listed[name] = group.number
            if name not in design.components:
                misses.append(f"{name} of group {group.number:02d} is not in the DEF")
                complete = False
            elif design.components[name][0] != master:
                misses.append(f"{name} is {design.components[name][0]} in the DEF and {master} in the report")
                complete = False
        group.complete = complete

    spares = [name for name in design.components if name.startswith("spare.")]
    counts = Counter(design.components[name][0] for name in spares)
    for master in sorted(set(counts) | set(mix)):
        wanted = len(groups) * mix[master]
        if counts[master] != wanted:
            misses.append(f"{counts[master]} spare {master}, {wanted} expected for {len(groups)} groups")
    strays = sorted(name for name in spares if name not in listed)
    for name in strays:
        misses.append(f"{name} is in no group of the report")
    complete = sum(group.complete for group in groups.values())
    summary = f"{len(spares)} spare cells in the DEF, {complete} of {len(groups)} groups complete"
    return summary, misses


def check_ties(design, groups, tie_master, expected):
    misses = []
    gates = 0
    flops = 0
    for group in groups.values():
        names = {name for name, *_rest in group.spares if name in design.components}
        ties = [name for name in names if design.components[name][0] == tie_master]
        if len(ties) != 1:
            misses.append(f"group {group.number:02d} has {len(ties)} tie cells")
            continue
        tie = ties[0]
        outputs = design.master(tie).outputs
        tie_net = design.connections[tie].get(outputs[0]) if len(outputs) == 1 else None
        if tie_net is None:
            misses.append(f"{tie} drives no net")
            continue
        if design.drivers(tie_net) != [(tie, outputs[0])]:
            misses.append(f"tie net {tie_net} has drivers {design.drivers(tie_net)}")
        foreign = [f"{owner}/{pin}" for owner, pin in design.nets[tie_net]
                   if owner not in names and expected.get((owner, pin)) != tie_net]
        if foreign:
            misses.append(f"tie net {tie_net} of group {group.number:02d} also reaches {', '.join(foreign[:4])}")

        for name in sorted(names - {tie}):
            master = design.master(name)
            pins = design.connections.get(name, {})
            if master.is_scan_flop():
                flops += 1
                if (name, "D") in expected:
                    continue
                if pins.get("D") != tie_net:
                    misses.append(f"{name}/D is on {pins.get('D')}, not on the tie net {tie_net}")
                continue
            gates += 1
            for pin in master.inputs:
                if (name, pin) not in expected and pins.get(pin) != tie_net:
                    misses.append(f"{name}/{pin} is on {pins.get(pin)}, not on the tie net {tie_net}")
            for pin in master.outputs:
                if (name, pin) in expected:
                    continue
                net = pins.get(pin)
                if net is not None and len(design.nets[net]) > 1:
                    misses.append(f"{name}/{pin} drives {net} with {len(design.nets[net]) - 1} other pins")
    used = len({owner for owner, _ in expected if owner.startswith("spare.")})
    summary = f"{gates} gates and {flops} flops, {used} of them used, on their own tie net but for the mapped pins"
    if not expected:
        summary = f"{gates} gates and {flops} flop D pins on their own tie net, outputs of gates open"
    return summary, misses


def trace_back(design, net, follow_gates=False):
    # Driving port or cell pin past buffers and inverters, with the count of
    # inverters met, or the reason the trace stopped
    inversions = 0
    for _ in range(TRACE_LIMIT):
        if net is None:
            return None, inversions, "an open pin"
        drivers = design.drivers(net)
        if len(drivers) != 1:
            return None, inversions, f"net {net} with {len(drivers)} drivers"
        owner, pin = drivers[0]
        if owner == "PIN":
            return drivers[0], inversions, None
        master = design.master(owner)
        if master.is_buffer():
            inversions += bool(INVERTERS.match(master.name))
            net = design.connections[owner].get(master.inputs[0])
        elif follow_gates and master.name.startswith("ICG") and "CLK" in master.inputs:
            net = design.connections[owner].get("CLK")
        else:
            return drivers[0], inversions, None
    return None, inversions, f"more than {TRACE_LIMIT} stages"


def reaches_scan_input(design, flop, net):
    pending = [net]
    visited = set()
    while pending:
        net = pending.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        for owner, pin in design.nets[net]:
            if owner == "PIN":
                if pin.startswith("scan_out") and design.pins.get(pin, (None, None))[1] == "OUTPUT":
                    return True
                continue
            master = design.master(owner)
            if pin == "SI" and owner != flop and master.is_scan_flop():
                return True
            if master.is_buffer() and pin == master.inputs[0]:
                pending.append(design.connections[owner].get(master.outputs[0]))
    return False


def check_flops(design, groups, clocks, scan_enable):
    misses = []
    flops = 0
    for group in groups.values():
        if group.clock not in clocks:
            misses.append(f"group {group.number:02d} is planned on {group.clock}, which is no clock port")
        for name, *_rest in group.spares:
            if name not in design.components or not design.master(name).is_scan_flop():
                continue
            flops += 1
            pins = design.connections.get(name, {})

            source, inversions, reason = trace_back(design, pins.get("CLK"), follow_gates=True)
            if source != ("PIN", group.clock) or inversions % 2:
                found = reason or f"{source[0]}/{source[1]} with {inversions} inverters"
                misses.append(f"{name}/CLK reaches {found}, not the port {group.clock}")

            source, inversions, reason = trace_back(design, pins.get("SE"))
            if source != ("PIN", scan_enable) or inversions % 2:
                found = reason or f"{source[0]}/{source[1]} with {inversions} inverters"
                misses.append(f"{name}/SE reaches {found}, not the port {scan_enable}")

            source, _, reason = trace_back(design, pins.get("SI"))
            if source is None:
                misses.append(f"{name}/SI reaches {reason}")
            elif source[0] == "PIN":
                if not source[1].startswith("scan_in"):
                    misses.append(f"{name}/SI is driven by the port {source[1]}")
            elif source[0] == name or not design.master(source[0]).is_scan_flop():
                misses.append(f"{name}/SI is driven by {source[0]}/{source[1]}, not by another scan flop")

            if not reaches_scan_input(design, name, pins.get(design.master(name).outputs[0])):
                misses.append(f"{name}/{design.master(name).outputs[0]} reaches no other scan input or scan_out port")
    summary = f"{flops} spare flops traced from CLK, SE, SI and their output"
    return summary, misses


def check_places(design, groups):
    misses = []
    placed = 0
    for group in groups.values():
        x0, y0, x1, y1 = (round(value * design.scale) for value in group.box)
        for name, _, _, x, y, orient in group.spares:
            if name not in design.components:
                continue
            master, def_x, def_y, def_orient, status = design.components[name]
            wanted = (round(x * design.scale), round(y * design.scale), DEF_ORIENTS.get(orient, orient))
            if (def_x, def_y, def_orient) != wanted:
                misses.append(f"{name} is at {def_x} {def_y} {def_orient}, the report gives {wanted[0]} {wanted[1]} {wanted[2]}")
            if status != "FIXED":
                misses.append(f"{name} is {status}, not FIXED")
            if def_x is not None:
                width, height = (round(size * design.scale) for size in design.masters[master].size)
                if def_x < x0 or def_x + width > x1 or def_y < y0 or def_y + height > y1:
                    misses.append(f"{name} lies outside the box of group {group.number:02d}")
            placed += 1
    summary = f"{placed} spare cells at their reported place and orientation, FIXED, inside their group's box"
    return summary, misses


def check_distance(design, groups, bound, used_groups):
    misses = []
    boxes = [group.box for group in groups.values() if group.complete and group.number not in used_groups]
    kind = "unused complete groups" if used_groups else "groups"
    each = "unused complete group" if used_groups else "complete group"
    if not boxes:
        return f"no {each}", [f"no {each} to measure from"]
    scale = design.scale
    worst = (-1.0, None, 0.0, 0.0)
    count = 0
    for name, (master_name, x, y, orient, _) in design.components.items():
        master = design.masters[master_name]
        if name.startswith("spare.") or master.kind == "BLOCK" or PHYSICAL.match(master_name):
            continue
        if x is None:
            misses.append(f"{name} is not placed")
            continue
        width, height = master.size
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        centre_x = x / scale + width / 2
        centre_y = y / scale + height / 2
        nearest = min(max(0.0, x0 - centre_x, centre_x - x1) + max(0.0, y0 - centre_y, centre_y - y1)
                      for x0, y0, x1, y1 in boxes)
        if nearest > worst[0]:
            worst = (nearest, name, centre_x, centre_y)
        if nearest > bound + 1e-6:
            misses.append(f"{name} at ({centre_x:.3f}, {centre_y:.3f}) is {nearest:.3f} um from every {each}")
        count += 1
    if worst[1] is None:
        return "no function cell", ["no function cell found"]
    distance, name, centre_x, centre_y = worst
    summary = (f"{count} function cells within {bound:g} um of {len(boxes)} {kind}, farthest {name} "
               f"at ({centre_x:.3f}, {centre_y:.3f}), {distance:.3f} um")
    return summary, misses


def resolve(design, net):
    # A port net goes by its port's name in the mapping.
    if net in design.pins:
        return design.pins[net][0]
    return net


def register_clock(design, owner):
    master = design.master(owner)
    for pin in ("CLK", "clk"):
        if pin in master.inputs:
            source, _, reason = trace_back(design, design.connections[owner].get(pin), follow_gates=True)
            if source is not None and source[0] == "PIN":
                return source[1]
            return reason or f"{source[0]}/{source[1]}"
    return None


def cone_clocks(design, mapping, net, unused):
    # Clocks of the function's registers and macros that the logic in front of
    # a pin reads, through the mapped spare gates and the base's logic up to the
    # first register. Spare flops are left out: they are the fix's own
    # registers, a used flop's own loop among them. Before the fix the mapped
    # gates are known from the mapping alone, their other inputs stay tied.
    mapped_inputs = {}
    outputs = {}
    if unused:
        for spare, (_, pins) in mapping.uses.items():
            if spare not in design.components:
                continue
            master = design.master(spare)
            if master.is_scan_flop():
                continue
            mapped_inputs[spare] = [net for pin, net in pins if pin in master.inputs]
            for pin, output in pins:
                if pin in master.outputs:
                    outputs[output] = spare
    clocks = set()
    pending = [net]
    seen = set()
    cells = 0
    while pending:
        net = pending.pop()
        net = resolve(design, net) if net in design.pins else net
        if net is None or net in seen:
            continue
        seen.add(net)
        if net in outputs:
            owner = outputs[net]
        else:
            drivers = design.drivers(net) if net in design.nets else []
            if len(drivers) != 1 or drivers[0][0] == "PIN":
                continue
            owner = drivers[0][0]
        master = design.master(owner)
        if "CLK" in master.inputs or "clk" in master.inputs:
            if not owner.startswith("spare."):
                clocks.add(register_clock(design, owner))
            continue
        cells += 1
        if cells > CONE_LIMIT:
            return None
        if owner in mapped_inputs:
            pending += mapped_inputs[owner]
        else:
            pending += [design.connections[owner].get(pin) for pin in master.inputs]
    return clocks


def check_mapping(design, groups, mapping, unused):
    misses = []
    listed = {name: (group, master) for group in groups.values() for name, _, master, *_rest in group.spares}
    used_groups = set()
    flops = []
    for spare, (master_name, pins) in mapping.uses.items():
        if spare not in listed:
            misses.append(f"{spare} is no spare of the report")
            continue
        group, report_master = listed[spare]
        used_groups.add(group.number)
        if report_master != master_name:
            misses.append(f"{spare} is {report_master} in the report, the mapping gives {master_name}")
        if spare not in design.components:
            misses.append(f"{spare} is not in the DEF")
            continue
        if design.components[spare][0] != master_name:
            misses.append(f"{spare} is {design.components[spare][0]} in the DEF, the mapping gives {master_name}")
            continue
        master = design.master(spare)
        connections = design.connections.get(spare, {})
        tie_net = f"spare.g{group.number:02d}.tie"
        for pin, net in pins:
            if pin not in master.inputs and pin not in master.outputs:
                misses.append(f"{spare} has no pin {pin}")
                continue
            wanted = resolve(design, net)
            current = connections.get(pin)
            new = net.startswith(NEW_NET_PREFIX)
            if master.is_scan_flop() and pin != "D":
                # Clock, scan enable and the scan link stay as the base left them.
                if current != wanted:
                    misses.append(f"{spare}/{pin} is on {current}, the mapping names {net}, and a flop keeps its {pin}")
                continue
            if not unused:
                if current != wanted:
                    misses.append(f"{spare}/{pin} is on {current}, the mapping gives {net}")
                continue
            if pin in master.inputs and current != tie_net:
                misses.append(f"{spare}/{pin} is on {current}, not on {tie_net}, so the spare is not unused")
            if pin in master.outputs and current is not None and len(design.nets[current]) > 1:
                misses.append(f"{spare}/{pin} drives {current} already, so the spare is not unused")
            if new and net in design.nets:
                misses.append(f"the new net {net} of {spare}/{pin} is in the layout already")
            if not new and wanted not in design.nets:
                misses.append(f"{spare}/{pin} names {net}, which the layout lacks")
        if master.is_scan_flop():
            flops.append((spare, group, dict(pins).get("D")))

    for inst, pin, net in mapping.moves:
        if inst.startswith("spare."):
            misses.append(f"{inst} is a spare, which only a use may name")
            continue
        if inst not in design.components:
            misses.append(f"{inst} is not in the DEF")
            continue
        if pin not in design.master(inst).inputs:
            misses.append(f"{inst} has no input {pin}")
            continue
        wanted = resolve(design, net)
        current = design.connections.get(inst, {}).get(pin)
        if not unused and current != wanted:
            misses.append(f"{inst}/{pin} is on {current}, the mapping gives {net}")
        if unused and not net.startswith(NEW_NET_PREFIX) and wanted not in design.nets:
            misses.append(f"{inst}/{pin} moves to {net}, which the layout lacks")

    new_nets = mapping.new_nets()
    if not unused:
        for net in sorted(new_nets):
            if net not in design.nets:
                misses.append(f"the new net {net} is not in the layout")
                continue
            drivers = design.drivers(net)
            if len(drivers) != 1 or len(design.nets[net]) < 2:
                misses.append(f"the new net {net} has {len(drivers)} drivers and {len(design.nets[net]) - len(drivers)} loads")

    for spare, group, net in flops:
        if net is None:
            misses.append(f"{spare} is used without its D")
            continue
        clocks = cone_clocks(design, mapping, net, unused)
        if clocks is None:
            misses.append(f"the logic in front of {spare}/D is wider than {CONE_LIMIT} cells")
        elif not clocks:
            misses.append(f"the logic in front of {spare}/D reads no register, so its clock cannot be told")
        elif clocks != {group.clock}:
            misses.append(f"{spare} is on {group.clock}, the logic in front of its D reads registers of "
                          f"{', '.join(sorted(clocks))}")

    stage = "before the fix, all unused" if unused else "connected as mapped"
    summary = (f"{len(mapping.uses)} spares in {len(used_groups)} groups ({len(flops)} flops), "
               f"{len(mapping.moves)} moved pins and {len(new_nets)} new nets, {stage}")
    return summary, misses, used_groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True, help="spares.txt of the insertion")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--scan-enable", required=True)
    parser.add_argument("--mapping", help="assignment of a metal-only fix, whose used spares the DEF must connect")
    parser.add_argument("--unused", action="store_true",
                        help="the DEF is a layout before the fix: every spare of the mapping must still be unused")
    args = parser.parse_args()
    if args.unused and not args.mapping:
        stop("--unused needs --mapping")

    settings = read_settings(args.settings)
    cells = setting(settings, "SPARE_CELLS").split()
    tie_master = setting(settings, "SPARE_TIE")
    bound = setting(settings, "SPARE_DISTANCE", float)
    mix = Counter(cells + [tie_master])

    masters = read_lefs(args.lef)
    for master in mix:
        if master not in masters:
            stop(f"spare master {master} is in no LEF")
    groups = read_report(args.report)
    mapping = read_mapping(args.mapping) if args.mapping else None
    design = read_def(args.def_file, masters)
    if not any(name.startswith("spare.") for name in design.components):
        stop(f"{args.def_file} has no spare cell")
    if args.scan_enable not in design.pins:
        stop(f"{args.def_file} has no port {args.scan_enable}")

    expected = {}
    used_groups = set()
    checks = [("mix", check_mix(design, groups, mix))]
    if mapping:
        summary, misses, used_groups = check_mapping(design, groups, mapping, args.unused)
        if not args.unused:
            expected = {(spare, pin): resolve(design, net) for spare, (_, pins) in mapping.uses.items()
                        for pin, net in pins}
            expected.update({(inst, pin): resolve(design, net) for inst, pin, net in mapping.moves})
    checks += [
        ("ties", check_ties(design, groups, tie_master, expected)),
        ("flops", check_flops(design, groups, args.clocks, args.scan_enable)),
        ("places", check_places(design, groups)),
    ]
    if mapping:
        checks.append(("mapping", (summary, misses)))
    # With an assignment the bound is reported for the next fix and not held:
    # the groups that a fix uses no longer count.
    distance = check_distance(design, groups, bound, used_groups)
    if not mapping:
        checks.append(("distance", distance))
    failed = []
    for label, (summary, misses) in checks:
        print(f"check_spares: {label:8s} {summary}, {len(misses)} miss{'' if len(misses) == 1 else 'es'}")
        for line in misses[:LISTED_MISSES]:
            print(f"check_spares: MISS {label}: {line}")
        if len(misses) > LISTED_MISSES:
            print(f"check_spares: MISS {label}: {len(misses) - LISTED_MISSES} more")
        if misses:
            failed.append(label)
    if mapping:
        summary, misses = distance
        print(f"check_spares: distance {summary}, {len(misses)} beyond the bound (reported, not held)")
        for line in misses[:LISTED_MISSES]:
            print(f"check_spares: NOTE distance: {line}")
        if len(misses) > LISTED_MISSES:
            print(f"check_spares: NOTE distance: {len(misses) - LISTED_MISSES} more")

    name = os.path.basename(args.def_file)
    if failed:
        print(f"check_spares: {name} fails {len(failed)} of {len(checks)} spare checks ({', '.join(failed)})")
        return 1
    print(f"check_spares: {name} passes all {len(checks)} spare checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
