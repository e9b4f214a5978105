#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_diff  # noqa: E402
from eco_diff import MASK  # noqa: E402

SUFFIX = "_ASAP7_75t_L"
NEW_NET_PREFIX = "metal_"
CONE_DEPTH = 4
EXISTING_WEIGHT = 2.0

# NEW REGISTERS
# Each becomes an ungated spare flop of its clock. The spare has QN alone, so
# the gates read the stored value inverted, and D is the next state.
REGISTERS = {
    "request": ("u_regs.u_slave.request_data\\[7\\]", "hclk"),
    "access": ("u_regs.u_core.access_data\\[7\\]", "clk"),
    "stall": ("u_regs.u_core.ctrl_urgent_stall", "clk"),
}
CHANGED = {
    "urgent": "u_arbiter.urgent_q",
    "read_back": "u_regs.u_core.answer_data\\[2\\]",
}

# MAPPED CELLS
# name, master, output net, inputs. An input names a new net, a register's
# QN (qn:), a port (port:) or an operand that is searched in the base. Inputs
# left out stay on the group's tie net, which is low.
CELLS = [
    ("hwdata_buffer", "BUFx4", "metal_hwdata_2", {"A": "port:ahb_hwdata[2]"}),
    ("request_load", "NAND2xp5", "metal_request_load_n", {"A": "issue", "B": "metal_hwdata_2"}),
    ("request_next", "OAI22xp5", "metal_request_next",
     {"A1": "issue", "A2": "qn:request", "B1": "metal_request_load_n"}),
    ("request", "SDFHx1", None, {"D": "metal_request_next"}),
    ("capture_value", "NOR2xp33", "metal_capture_value", {"A": "crossing_reset", "B": "qn:request"}),
    ("capture_load", "NAND2xp5", "metal_capture_load_n", {"A": "capture_enable", "B": "metal_capture_value"}),
    ("capture_next", "OAI22xp5", "metal_capture_next",
     {"A1": "capture_enable", "A2": "qn:access", "B1": "metal_capture_load_n"}),
    ("access", "SDFHx1", None, {"D": "metal_capture_next"}),
    ("stall_next", "OAI22xp5", "metal_stall_next",
     {"A1": "control_load_n", "A2": "qn:access", "B1": "control_keep_n", "B2": "qn:stall"}),
    ("stall", "SDFHx1", None, {"D": "metal_stall_next"}),
    # The stall bit's readers lie about 100 um apart (register block and
    # arbiter), so a BUFx4 takes the long branch off the flop's QN.
    ("stall_repeat", "BUFx4", "metal_stall_far_n", {"A": "qn:stall"}),
    ("urgent_term", "OAI22xp5", "metal_urgent_term",
     {"A1": "wait_done_n", "B1": "metal_stall_far_n", "B2": "commit_ready"}),
    ("read_back", "OAI22xp5", "metal_read_back", {"A1": "answer_bit_n", "B1": "control_select_n", "B2": "qn:stall"}),
]


def fail(message):
    print(f"metal_map: {message}")
    sys.exit(1)


def say(message):
    print(f"metal_map: {message}")


def micron(text, scale):
    return int(text) / scale


# LAYOUT
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        master = None
        for line in lines:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    """Cell centres and port pin points of the base's final DEF, in um."""
    centres = {}
    ports = {}
    scale = None
    section = None
    current = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                scale = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                if words[1] == "PINS":
                    break
            elif section == "COMPONENTS":
                if words[0] == "-":
                    current = (words[1], words[2])
                if current and ("PLACED" in words or "FIXED" in words):
                    key = "PLACED" if "PLACED" in words else "FIXED"
                    index = words.index(key)
                    x = micron(words[index + 2], scale)
                    y = micron(words[index + 3], scale)
                    orient = words[index + 5]
                    width, height = sizes.get(current[1], (0.0, 0.0))
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    centres[current[0]] = (x + width / 2, y + height / 2)
                    current = None
            elif section == "PINS":
                if words[0] == "-":
                    current = words[1]
                if current and ("PLACED" in words or "FIXED" in words):
                    key = "PLACED" if "PLACED" in words else "FIXED"
                    index = words.index(key)
                    ports[current] = (micron(words[index + 2], scale), micron(words[index + 3], scale))
                    current = None
    if scale is None or not centres or not ports:
        fail(f"{path}: no units, components or pins")
    return centres, ports


GROUP_LINE = re.compile(r"^group (\d+) source (\S+) clock (\S+) point \S+ \S+ box (\S+) (\S+) (\S+) (\S+)$")
SPARE_LINE = re.compile(r"^spare (spare\.g(\d+)\.\S+) (\S+) \S+ \S+ \S+$")


def read_spares(path):
    groups = {}
    spares = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        match = GROUP_LINE.match(line)
        if match:
            groups[int(match.group(1))] = {"source": match.group(2), "clock": match.group(3)}
            continue
        match = SPARE_LINE.match(line)
        if match:
            spares[match.group(1)] = (int(match.group(2)), match.group(3))
            continue
        if line.strip():
            fail(f"{path}:{number}: unparsed line '{line}'")
    if not groups or not spares:
        fail(f"{path} lists no spare group")
    for name, (group, _) in spares.items():
        if group not in groups:
            fail(f"{path}: {name} has no group line")
    return groups, spares


# DESIGNS
def clock_path(design, net):
    """Root port, inversions and clock gate enables behind a register's clock pin."""
    enables = []
    inversions = 0
    seen = set()
    while net not in design.netlist.inputs:
        if net in seen:
            fail(f"{design.netlist.path}: clock loop at {net}")
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None:
            fail(f"{design.netlist.path}: undriven clock net {net}")
        name, pin = driver
        if name == "=":
            net = pin
            continue
        master, pins = design.netlist.instances[name]
        cell = design.cells[master]
        if cell.kind == "gate":
            enables.append(pins["ENA"][0])
            net = pins["CLK"][0]
            continue
        function = cell.function.get(pin, "")
        inputs = [input_pin for input_pin in pins if cell.direction.get(input_pin) == "input"]
        if len(inputs) != 1:
            fail(f"{design.netlist.path}: clock net {net} passes {master} {name}")
        if function.startswith("!"):
            inversions += 1
        net = pins[inputs[0]][0]
    return net, inversions % 2, enables


def next_state(design, name):
    """A register's next state: D where its clock gates are open, else its value."""
    master, pins = design.netlist.instances[name]
    data = design.signature(pins["D"][0])
    _, _, enables = clock_path(design, pins["CLK"][0])
    enable = MASK
    for net in enables:
        enable &= design.signature(net)
    value = design.signature(pins["QN"][0]) ^ MASK
    return (data & enable) | (value & ~enable & MASK)


def flop_by_key(design, key):
    name = design.flops.get(key)
    if name is None:
        fail(f"{design.netlist.path} has no register {key}")
    return name


class Base:
    def __init__(self, design, centres, ports):
        self.design = design
        self.centres = centres
        self.ports = ports
        self.values = {}
        for net in sorted(set(design.driver) | set(design.start)):
            self.values[net] = design.signature(net)
        self.by_value = collections.defaultdict(list)
        for net, value in self.values.items():
            self.by_value[value].append(net)

    def points(self, net):
        """Places where a net can be tapped: its cells and port pins."""
        result = []
        driver = self.design.driver.get(net)
        owners = [driver[0]] if driver is not None and driver[0] != "=" else []
        owners += [name for name, _ in self.design.loads.get(net, []) if name != "="]
        for owner in owners:
            if owner in self.centres:
                result.append(self.centres[owner])
        if net in self.ports:
            result.append(self.ports[net])
        return result

    def equal(self, value, care=MASK, exclude=()):
        if care == MASK:
            found = list(self.by_value.get(value, []))
        else:
            found = [net for net, other in self.values.items() if not (other ^ value) & care]
        return sorted(net for net in found
                      if net not in exclude and net not in ("1'b0", "1'b1") and not net.startswith("spare.")
                      and not self.scan_link(net))

    def scan_link(self, net):
        """A net that only scan inputs read, such as a hold buffer's output in a chain."""
        loads = self.design.loads.get(net, [])
        return bool(loads) and all(pin == "SI" for _, pin in loads)


# OPERANDS
def cone_pins(design, net, depth):
    """Gate input pins within a depth of logic in front of a net, nearest first."""
    found = []
    level = [(net, 0)]
    seen = set()
    while level:
        current, distance = level.pop(0)
        driver = design.driver.get(current)
        if driver is None or driver[0] == "=" or current in design.start or distance >= depth:
            continue
        name = driver[0]
        if name in seen:
            continue
        seen.add(name)
        master, pins = design.netlist.instances[name]
        for pin in sorted(pins):
            if design.cells[master].direction[pin] == "input":
                found.append((distance, name, pin, pins[pin][0]))
                level.append((pins[pin][0], distance + 1))
    return found


def evaluate_with(design, net, instance, pin, value, memo):
    """A net's value with one gate input pin forced."""
    if net in memo:
        return memo[net]
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        driver = design.driver.get(current)
        if current in design.start or driver is None:
            memo[current] = design.signature(current)
            stack.pop()
            continue
        name, output = driver
        if name == "=":
            inputs = {"A": output}
        else:
            master, pins = design.netlist.instances[name]
            cell = design.cells[master]
            inputs = {input_pin: nets[0] for input_pin, nets in pins.items() if cell.direction[input_pin] == "input"}
        missing = [item for input_pin, item in inputs.items()
                   if item not in memo and not (name == instance and input_pin == pin)]
        if missing:
            stack.extend(missing)
            continue
        values = {input_pin: (value if name == instance and input_pin == pin else memo[item])
                  for input_pin, item in inputs.items()}
        if name == "=":
            memo[current] = values["A"]
        else:
            function = cell.function[output]
            for input_pin in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function):
                values.setdefault(input_pin, 0)
            memo[current] = eco_diff.evaluate(eco_diff.parse_function(function), values)
        stack.pop()
    return memo[net]


def fanout_of(design, start):
    """Every net that a start net reaches through logic."""
    reached = {start}
    pending = [start]
    while pending:
        net = pending.pop()
        for name, pin in design.loads.get(net, []):
            if name == "=":
                targets = [pin]
            else:
                master, pins = design.netlist.instances[name]
                cell = design.cells[master]
                if cell.kind != "logic":
                    continue
                targets = [nets[0] for output, nets in pins.items() if cell.direction[output] == "output"]
            for target in targets:
                if target not in reached:
                    reached.add(target)
                    pending.append(target)
    return reached


def resolve_operands(base, fix, args, notes):
    old = base.design
    qn = {}
    for role, (key, _) in REGISTERS.items():
        name = flop_by_key(fix, key)
        qn[role] = fix.signature(fix.netlist.instances[name][1]["QN"][0])
    target = {role: next_state(fix, flop_by_key(fix, key)) for role, (key, _) in REGISTERS.items()}
    for role, key in CHANGED.items():
        target[role] = fix.signature(fix.netlist.instances[flop_by_key(fix, key)][1]["D"][0])
    operands = {}

    def need(name, found, reason):
        if not found:
            fail(f"no net of the base gives {name} ({reason})")
        operands[name] = found
        notes.append(f"operand {name}: {reason}: {', '.join(found[:8])}{' ...' if len(found) > 8 else ''}")

    # Clock gate enables of the held copy and the captured copy
    for name, role in (("issue", "request"), ("capture_enable", "access")):
        register = flop_by_key(fix, REGISTERS[role][0])
        _, _, enables = clock_path(fix, fix.netlist.instances[register][1]["CLK"][0])
        if len(enables) != 1:
            fail(f"{register} has {len(enables)} clock gates in {fix.netlist.path}")
        need(name, base.equal(fix.signature(enables[0])), f"enable of the clock gate of {register}")

    # The captured copy is cleared while the crossing reset is asserted.
    care = ~qn["request"] & MASK
    capture_data = fix.signature(fix.netlist.instances[flop_by_key(fix, REGISTERS["access"][0])][1]["D"][0])
    need("crossing_reset", base.equal(~capture_data & MASK, care), "asserted crossing reset, from the captured copy's D")

    # CTRL write: load the captured bit, keep the value, or clear it in core reset.
    need("control_load_n", base.equal(~target["stall"] & MASK, ~qn["access"] & qn["stall"] & MASK),
         "no CTRL write out of core reset")
    need("control_keep_n", base.equal(~target["stall"] & MASK, qn["access"] & ~qn["stall"] & MASK),
         "core reset or a CTRL write")

    # The urgent term joins the wait count's term where the cone allows it.
    stall_urgent = (~qn["stall"] & MASK) & (~base.values["rob_commit_ready"] & MASK)
    register = flop_by_key(old, CHANGED["urgent"])
    data_net = old.netlist.instances[register][1]["D"][0]
    avoid = fanout_of(old, args.avoid_from)
    chosen = None
    for _, instance, pin, net in cone_pins(old, data_net, CONE_DEPTH):
        if net in avoid or net in old.start:
            continue
        trial = evaluate_with(old, data_net, instance, pin, base.values[net] | stall_urgent, {})
        if trial == target["urgent"] and base.equal(~base.values[net] & MASK):
            chosen = (instance, pin, net)
            break
    if chosen is None:
        fail(f"no pin in front of {register}/D takes the urgent term outside the fanout of {args.avoid_from}")
    operands["moves"] = [(chosen[0], chosen[1], "metal_urgent_term")]
    notes.append(f"operand urgent_pin: {chosen[0]}/{chosen[1]} on {chosen[2]} takes the term, "
                 f"outside the fanout of {args.avoid_from}")
    need("wait_done_n", base.equal(~base.values[chosen[2]] & MASK), f"inverse of {chosen[2]}")
    ports = set(old.netlist.outputs)
    need("commit_ready", base.equal(base.values["rob_commit_ready"], exclude=ports),
         "rob_commit_ready, the output port's own net left out")

    # CTRL read-back of bit 2
    register = flop_by_key(old, CHANGED["read_back"])
    data_net = old.netlist.instances[register][1]["D"][0]
    operands["moves"].append((register, "D", "metal_read_back"))
    need("answer_bit_n", base.equal(~base.values[data_net] & MASK), f"inverse of {data_net}, D of {register}")
    answer_bit_n = base.values[operands["answer_bit_n"][0]]
    care = ~qn["stall"] & answer_bit_n & MASK
    wanted = ~target["read_back"] & MASK
    mapped = list(CELLS)
    found = base.equal(wanted, care)
    if found:
        need("control_select_n", found, "no read of CTRL out of crossing reset")
        return operands, mapped

    # No net holds the CTRL select alone, so it is the or of two nets of the
    # read mux, made by a NOR2 and an inverter.
    local = {}
    answer = CHANGED["read_back"].rsplit("\\[", 1)[0]
    for bit in range(32):
        register = flop_by_key(old, f"{answer}\\[{bit}\\]")
        for _, _, _, net in cone_pins(old, old.netlist.instances[register][1]["D"][0], CONE_DEPTH + 1):
            value = base.values[net]
            if value not in (0, MASK) and not net.startswith("spare."):
                local.setdefault(value, net)
    pairs = []
    values = sorted(local.items(), key=lambda item: item[1])
    for index, (first, first_net) in enumerate(values):
        for second, second_net in values[index + 1:]:
            if not ((first | second) ^ wanted) & care:
                pairs.append((first_net, second_net))
    if not pairs:
        fail("no net or pair of nets of the read mux gives the CTRL select")
    first, second = pairs[0]
    notes.append(f"operand control_select_n: no single net, so the or of {first} and {second} "
                 f"({len(pairs)} pairs found)")
    need("control_select_first", base.equal(base.values[first]), f"first term of the CTRL select, as {first}")
    need("control_select_second", base.equal(base.values[second]), f"second term of the CTRL select, as {second}")
    mapped = [cell for cell in mapped if cell[0] != "read_back"]
    mapped += [
        ("select_or", "NOR2xp33", "metal_control_select", {"A": "control_select_first", "B": "control_select_second"}),
        ("select_invert", "INVx2", "metal_control_select_n", {"A": "metal_control_select"}),
        ("read_back", "OAI22xp5", "metal_read_back",
         {"A1": "answer_bit_n", "B1": "metal_control_select_n", "B2": "qn:stall"}),
    ]
    return operands, mapped


# PROOF
def expression(tree, nets):
    kind = tree[0]
    if kind == "pin":
        return nets.get(tree[1], "1'b0")
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~({expression(tree[1], nets)})"
    symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({expression(tree[1], nets)} {symbol} {expression(tree[2], nets)})"


class Cones:
    """Gate-level cones of one design as Verilog assigns over named start points."""

    def __init__(self, design, prefix, zero):
        self.design = design
        self.prefix = prefix
        self.zero = zero
        self.names = {}
        self.lines = []
        self.inputs = {}

    def start_name(self, net):
        driver = self.design.driver.get(net)
        if net in self.design.netlist.inputs:
            key = f"port_{net}"
        elif driver is not None and driver[0] != "=":
            master = self.design.netlist.instances[driver[0]][0]
            key = f"out_{self.design.endpoint_key(driver[0], master, driver[1])}"
        else:
            return "1'b0"
        return "s_" + re.sub(r"[^A-Za-z0-9_]", "_", key)

    def net(self, net):
        if net in self.names:
            return self.names[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.names:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.names[current] = current
                stack.pop()
                continue
            if current in self.design.start:
                if any(fnmatch.fnmatchcase(current, pattern) for pattern in self.zero):
                    self.names[current] = "1'b0"
                else:
                    name = self.start_name(current)
                    self.inputs[name] = True
                    self.names[current] = name
                stack.pop()
                continue
            driver = self.design.driver.get(current)
            if driver is None:
                self.names[current] = "1'b0"
                stack.pop()
                continue
            instance, output = driver
            if instance == "=":
                inputs = {"A": output}
                function = "A"
            else:
                master, pins = self.design.netlist.instances[instance]
                cell = self.design.cells[master]
                inputs = {pin: nets[0] for pin, nets in pins.items() if cell.direction[pin] == "input"}
                function = cell.function[output]
            missing = [item for item in inputs.values() if item not in self.names]
            if missing:
                stack.extend(missing)
                continue
            name = f"{self.prefix}{len(self.names)}"
            tree = eco_diff.parse_function(function)
            self.lines.append(f"  wire {name} = {expression(tree, {pin: self.names[item] for pin, item in inputs.items()})};")
            self.names[current] = name
            stack.pop()
        return self.names[net]

    def next_state(self, register):
        master, pins = self.design.netlist.instances[register]
        data = self.net(pins["D"][0])
        _, _, enables = clock_path(self.design, pins["CLK"][0])
        value = f"~{self.net(pins['QN'][0])}"
        if not enables:
            return data
        enable = " & ".join(self.net(net) for net in enables)
        return f"(({enable}) ? {data} : {value})"


def prove(patched, fix, zero, folder):
    """A SAT proof that the changed end points of both designs are equal."""
    os.makedirs(folder, exist_ok=True)
    modules = []
    inputs = {}
    registers = [key for key, _ in REGISTERS.values()] + list(CHANGED.values())
    cones = []
    for design, prefix in ((patched, "b"), (fix, "f")):
        cone = Cones(design, prefix, zero)
        outputs = [cone.next_state(flop_by_key(design, key)) for key in registers]
        cones.append((cone, outputs))
        inputs.update(cone.inputs)
    for (cone, outputs), module in zip(cones, ("base_cones", "fix_cones")):
        ports = sorted(inputs)
        text = [f"module {module} ({', '.join(ports + [f'o{index}' for index in range(len(outputs))])});"]
        text += [f"  input {name};" for name in ports]
        text += [f"  output o{index};" for index in range(len(outputs))]
        text += cone.lines
        text += [f"  assign o{index} = {value};" for index, value in enumerate(outputs)]
        modules.append("\n".join(text + ["endmodule"]))
    source = os.path.join(folder, "cones.v")
    with open(source, "w") as handle:
        handle.write("\n\n".join(modules) + "\n")
    script = (f"read_verilog {source}; miter -equiv -flatten -make_assert base_cones fix_cones miter; "
              "hierarchy -top miter; sat -verify -prove-asserts -set-init-zero miter")
    log = os.path.join(folder, "prove.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"the SAT proof of the changed end points fails, see {log}")
    return len(inputs), sum(len(cone.lines) for cone, _ in cones)


# ASSIGNMENT
def distance(point, points):
    if not points:
        return 0.0
    return min(abs(point[0] - x) + abs(point[1] - y) for x, y in points)


def assign(base, groups, spares, operands, mapped, notes):
    old = base.design
    free = collections.defaultdict(list)
    for name, (group, master) in sorted(spares.items()):
        kind = master[:-len(SUFFIX)] if master.endswith(SUFFIX) else None
        if kind is None or name not in base.centres:
            fail(f"{name} ({master}) is no LVT spare of the base's DEF")
        free[kind].append(name)

    def spare_point(spare):
        return base.centres[spare]

    placed = {}
    chosen_nets = {}

    def net_points(cell, net):
        """Tap points of an input or output of a mapped cell, and the nets it may take."""
        if net.startswith("port:"):
            return base.points(net[5:]), [net[5:]]
        if net.startswith("qn:"):
            role = net[3:]
            if role in placed:
                qn_net = old.netlist.instances[placed[role]][1]["QN"][0]
                return base.points(qn_net), [qn_net]
            return [], []
        if net.startswith(NEW_NET_PREFIX):
            points = []
            for other, _, output, inputs in mapped:
                if other == cell or other not in placed:
                    continue
                if output == net or net in inputs.values():
                    points.append(spare_point(placed[other]))
            for instance, _, moved in operands["moves"]:
                if moved == net:
                    points.append(base.centres[instance])
            return points, []
        options = operands[net]
        return [point for option in options for point in base.points(option)], options

    # A tap on an existing net weighs double, because its driver was sized for
    # the base's loads, while each new net has a spare of its own to drive it.
    def cost(cell, master, output, inputs, spare):
        point = spare_point(spare)
        total = 0.0
        source = 0.0
        for pin, net in sorted(inputs.items()):
            length = distance(point, net_points(cell, net)[0])
            total += length if net.startswith(NEW_NET_PREFIX) else EXISTING_WEIGHT * length
            source += length
        if output is not None:
            total += distance(point, net_points(cell, output)[0])
        else:
            readers = [spare_point(placed[other]) for other, _, _, other_inputs in mapped
                       if other in placed and other != cell and f"qn:{cell}" in other_inputs.values()]
            total += sum(distance(point, [reader]) for reader in readers)
        return (round(total, 3), round(source, 3), spare)

    def candidates(cell, master):
        clock = REGISTERS[cell][1] if master == "SDFHx1" else None
        taken = set(placed.values())
        for spare in free[master]:
            if spare in taken and placed.get(cell) != spare:
                continue
            if clock is not None and groups[spares[spare][0]]["clock"] != clock:
                continue
            yield spare

    for sweep in range(1, 11):
        changed = False
        for cell, master, output, inputs in mapped:
            options = list(candidates(cell, master))
            if not options:
                fail(f"no unused {master} is left for {cell}")
            best = min(cost(cell, master, output, inputs, spare) for spare in options)[2]
            if placed.get(cell) != best:
                placed[cell] = best
                changed = True
        if not changed:
            notes.append(f"assignment settled after {sweep} sweeps")
            break
    else:
        fail("the assignment did not settle in 10 sweeps")

    # The nearest of equal nets is taken at each input.
    for cell, master, output, inputs in mapped:
        point = spare_point(placed[cell])
        for pin, net in sorted(inputs.items()):
            if net.startswith(("port:", "qn:")) or net.startswith(NEW_NET_PREFIX):
                continue
            options = operands[net]
            chosen_nets[(cell, pin)] = min(options, key=lambda option: (distance(point, base.points(option)), option))
    return placed, chosen_nets


# RECORDS
def records(base, placed, chosen_nets, operands, mapped):
    old = base.design
    uses = []
    for cell, master, output, inputs in mapped:
        spare = placed[cell]
        pins = []
        for pin, net in sorted(inputs.items()):
            if net.startswith("port:"):
                pins.append((pin, net[5:]))
            elif net.startswith("qn:"):
                pins.append((pin, old.netlist.instances[placed[net[3:]]][1]["QN"][0]))
            elif net.startswith(NEW_NET_PREFIX):
                pins.append((pin, net))
            else:
                pins.append((pin, chosen_nets[(cell, pin)]))
        if output is not None:
            pins.append(("Y", output))
        uses.append((spare, master + SUFFIX, pins, cell))
    return uses, list(operands["moves"])


def read_assignment(path, spares):
    """Records of an assignment file, the spare flops named by the register that each plays."""
    registers = {key.replace("\\", ""): role for role, (key, _) in REGISTERS.items()}
    uses, moves = [], []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        text, _, comment = line.partition("#")
        words = text.split()
        if not words:
            continue
        if words[0] == "use" and len(words) >= 4:
            pins = [tuple(item.split("=", 1)) for item in words[3:]]
            if any(len(pin) != 2 for pin in pins) or words[1] not in spares:
                fail(f"{path}:{number}: unparsed record '{line}'")
            label = comment.split()
            role = registers.get(label[1]) if len(label) == 2 and label[0] == "register" else None
            if words[2].startswith("SDFHx1") and role is None:
                fail(f"{path}:{number}: the flop names no register of the fix")
            uses.append((words[1], words[2], pins, role or " ".join(label)))
        elif words[0] == "move" and len(words) == 4:
            moves.append(tuple(words[1:]))
        else:
            fail(f"{path}:{number}: unparsed record '{line}'")
    if not uses:
        fail(f"{path} uses no spare")
    return uses, moves


def patched_netlist(base, uses, moves, fix):
    """The base's netlist with the records applied and the used flops named as the fix's registers."""
    old = base.design.netlist
    netlist = eco_diff.Netlist.__new__(eco_diff.Netlist)
    netlist.path = old.path + " (patched)"
    netlist.inputs = list(old.inputs)
    netlist.outputs = list(old.outputs)
    netlist.aliases = dict(old.aliases)
    netlist.instances = dict(old.instances)
    renames = {}
    for spare, master, pins, cell in uses:
        base_master, base_pins = old.instances[spare]
        new_pins = {pin: list(nets) for pin, nets in base_pins.items()}
        for pin, net in pins:
            new_pins[pin] = [net]
        if cell in REGISTERS:
            renames[spare] = REGISTERS[cell][0]
        netlist.instances[spare] = (base_master, new_pins)
    for instance, pin, net in moves:
        if instance not in netlist.instances or pin not in netlist.instances[instance][1]:
            fail(f"the base has no pin {instance}/{pin} to move")
        base_master, base_pins = netlist.instances[instance]
        new_pins = {name: list(nets) for name, nets in base_pins.items()}
        new_pins[pin] = [net]
        netlist.instances[instance] = (base_master, new_pins)
    for spare, key in renames.items():
        netlist.instances[key] = netlist.instances.pop(spare)
    return netlist, renames


def compare(patched, fix, renames):
    """Every end point of the fix's synthesis against the patched base."""
    misses = []
    new_keys = {key for key, _ in REGISTERS.values()}
    for key, net in sorted(fix.endpoints.items()):
        if key not in patched.endpoints:
            misses.append(f"{key} is not in the patched base")
            continue
        instance, _, pin = key.rpartition("/")
        if instance in new_keys and pin == "D":
            wanted = next_state(fix, flop_by_key(fix, instance))
            got = next_state(patched, flop_by_key(patched, instance))
        else:
            wanted = fix.signature(net)
            got = patched.signature(patched.endpoints[key])
        if wanted != got:
            misses.append(f"{key} differs")
    extra = [key for key in patched.endpoints if key not in fix.endpoints and not key.startswith("spare.")]
    misses += [f"{key} is only in the patched base" for key in sorted(extra)]
    for key, _ in REGISTERS.values():
        fix_root, fix_inverted, _ = clock_path(fix, fix.netlist.instances[flop_by_key(fix, key)][1]["CLK"][0])
        root, inverted, enables = clock_path(patched, patched.netlist.instances[key][1]["CLK"][0])
        if (root, inverted) != (fix_root, fix_inverted) or enables:
            misses.append(f"the spare for {key} is on {root}{' inverted' if inverted else ''}"
                          f"{' behind a clock gate' if enables else ''}, the register on {fix_root}")
    return misses


def check_unused(base, uses, spares):
    old = base.design.netlist
    misses = []
    for spare, master, pins, _ in uses:
        group = spares[spare][0]
        tie = f"spare.g{group:02d}.tie"
        if old.instances[spare][0] != master:
            misses.append(f"{spare} is {old.instances[spare][0]} in the base")
        for pin, net in pins:
            current = old.instances[spare][1].get(pin)
            kind = base.design.cells[master].direction.get(pin)
            if kind == "input" and current != [tie]:
                misses.append(f"{spare}/{pin} is on {current} in the base, not on {tie}")
            if kind == "output" and current:
                misses.append(f"{spare}/{pin} drives {current} in the base")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="final netlist of the spare base")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--spares", required=True, help="spare insertion report of the base")
    parser.add_argument("--fix", required=True, help="synthesis of the fix's RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--zero", nargs="*", default=[])
    parser.add_argument("--ignore", nargs="*", default=[])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--avoid-from", default="lp2_req_valid",
                        help="input whose combinational paths the urgent term must not join")
    parser.add_argument("--target", help="make target named in the file's first line")
    parser.add_argument("--out")
    parser.add_argument("--check", help="assignment to check against the fix's synthesis instead of writing one")
    parser.add_argument("--prove", help="folder for a SAT proof of the changed end points")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if not args.check and not (args.out and args.target):
        fail("name --out and --target, or --check")

    cells = eco_diff.read_liberty(args.liberty)
    sizes = read_lef_sizes(args.lef)
    old = eco_diff.Design(eco_diff.Netlist(args.base), cells, args)
    fix = eco_diff.Design(eco_diff.Netlist(args.fix), cells, args)
    say(f"{len(old.netlist.instances)} instances in {args.base}, {len(fix.netlist.instances)} in {args.fix}")

    # DIFFERENCE
    changed, added = [], []
    for key, net in sorted(fix.endpoints.items()):
        if key not in old.endpoints:
            added.append(key)
        elif fix.signature(net) != old.signature(old.endpoints[key]):
            changed.append(key)
    gone = sorted(key for key in old.endpoints if key not in fix.endpoints)
    expected_added = sorted(f"{key}/D" for key, _ in REGISTERS.values())
    expected_changed = sorted(f"{key}/D" for key in CHANGED.values())
    say(f"{len(changed)} changed end points, {len(added)} new, {len(gone)} gone")
    notes = [f"changed {key}" for key in changed] + [f"new {key}" for key in added]
    for line in notes:
        say(line)
    if sorted(added) != expected_added or sorted(changed) != expected_changed:
        fail(f"the difference is not the fix's: new {added}, changed {changed}")
    spare_gone = [key for key in gone if key.startswith("spare.")]
    if len(spare_gone) != len(gone):
        fail(f"end points gone besides the spares' D: {[key for key in gone if not key.startswith('spare.')]}")
    notes.append(f"gone: the D pins of {len(spare_gone)} spare flops, on their tie nets")

    centres, ports = read_def(args.base_def, sizes)
    groups, spares = read_spares(args.spares)
    base = Base(old, centres, ports)
    if args.check:
        uses, moves = read_assignment(args.check, spares)
    else:
        operands, mapped = resolve_operands(base, fix, args, notes)
        placed, chosen_nets = assign(base, groups, spares, operands, mapped, notes)
        uses, moves = records(base, placed, chosen_nets, operands, mapped)

    misses = check_unused(base, uses, spares)
    patched_netlist_object, renames = patched_netlist(base, uses, moves, fix)
    patched = eco_diff.Design(patched_netlist_object, cells, args)
    misses += compare(patched, fix, renames)
    if misses:
        for line in misses[:20]:
            say(line)
        fail(f"{len(misses)} misses: the mapped spares do not give the fix's synthesis")
    say(f"every end point of {args.fix} matches the base with the spares connected")
    if args.prove:
        starts, gates = prove(patched, fix, args.zero, args.prove)
        say(f"the five changed end points are proved equal ({starts} start points, {gates} gates)")
        notes.append(f"proof: the five changed end points are equal by SAT ({starts} start points, {gates} gates)")

    # COUNTS
    old_nets = set(old.driver) | set(old.start) | set(old.loads)
    new_nets = sorted({net for _, _, pins, _ in uses for _, net in pins if net.startswith(NEW_NET_PREFIX)})
    joined = sorted({net for _, _, pins, _ in uses for _, net in pins
                     if not net.startswith(NEW_NET_PREFIX)})
    for net in joined:
        if net not in old_nets and net not in old.netlist.inputs:
            fail(f"{net} is neither new nor a net of the base")
    loaded = sorted(set(joined) & fanout_of(old, args.avoid_from))
    if loaded:
        fail(f"the fix loads {', '.join(loaded)}, which {args.avoid_from} reaches")
    losing = sorted({old.netlist.instances[instance][1][pin][0] for instance, pin, _ in moves})
    ties = collections.Counter()
    for spare, master, pins, _ in uses:
        for pin, _ in pins:
            if old.cells[master].direction[pin] == "input":
                ties[f"spare.g{spares[spare][0]:02d}.tie"] += 1
    routed = sorted(set(new_nets) | set(joined) | set(losing) | set(ties))
    by_master = collections.Counter(master for _, master, _, _ in uses)

    if not args.check:
        lines = [f"# Generated by make {args.target} (scripts/metal_map.py) from the spare base's final netlist, "
                 f"DEF and spare report and the fix's synthesis.",
                 "# One record a line: use SPARE MASTER PIN=NET ..., move INSTANCE PIN NET."]
        for spare, master, pins, cell in uses:
            role = f"register {REGISTERS[cell][0].replace(chr(92), '')}" if cell in REGISTERS else cell
            lines.append(f"use {spare} {master} " + " ".join(f"{pin}={net}" for pin, net in pins) + f"  # {role}")
        for instance, pin, net in moves:
            lines.append(f"move {instance} {pin} {net}")
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    report = ["DIFFERENCE"] + [f"  {line}" for line in notes if not line.startswith(("operand", "assignment", "proof"))]
    if not args.check:
        report += ["OPERANDS"] + [f"  {line[8:]}" for line in notes if line.startswith("operand")]
    report += ["ASSIGNMENT"]
    for spare, master, pins, cell in uses:
        group = spares[spare][0]
        x, y = centres[spare]
        report.append(f"  {cell} {spare} g{group:02d} {groups[group]['clock']} ({x:.3f}, {y:.3f}) "
                      + " ".join(f"{pin}={net}" for pin, net in pins))
    for instance, pin, net in moves:
        x, y = centres[instance]
        report.append(f"  move {instance}/{pin} ({x:.3f}, {y:.3f}) from {old.netlist.instances[instance][1][pin][0]} to {net}")
    report += [f"  {line}" for line in notes if line.startswith("assignment")]
    report += ["CHECK", f"  every end point of {args.fix} matches the base with the spares connected"]
    report += [f"  {line}" for line in notes if line.startswith("proof")]
    report += ["COUNTS",
               f"  spare cells used: {len(uses)} ("
               + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())) + ")",
               f"  groups used: {len(ties)}",
               f"  tie pins cut: {sum(ties.values())}",
               f"  existing nets joined: {len(joined)} ({', '.join(joined)})",
               f"  new nets: {len(new_nets)} ({', '.join(new_nets)})",
               f"  pins moved: {len(moves)}",
               f"  existing nets losing a pin: {len(losing)} ({', '.join(losing)})",
               f"  tie nets losing pins: {len(ties)} ({', '.join(sorted(ties))})",
               f"  nets to route: {len(routed)}"]
    report += ["NETS TO ROUTE"] + [f"  {net}" for net in routed]
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    say(f"{len(uses)} spares, {len(moves)} moved pins, {len(new_nets)} new nets, {len(routed)} nets to route")
    say(f"wrote {args.report}" if args.check else f"wrote {args.out} and {args.report}")


if __name__ == "__main__":
    main()
