#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import gzip
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f"eco_diff: {message}")
    sys.exit(1)


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.kind = "logic"


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            handle = open_text(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        cell = None
        pin = None
        with handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', text)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match and pin is not None:
                    cell.direction[pin] = match.group(1)
                    continue
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match and pin is not None:
                    cell.function[pin] = match.group(1)
                    continue
                if re.match(r'(ff|ff_bank)\s*\(', text):
                    cell.kind = "flop"
                elif re.match(r'latch\s*\(', text) and cell.kind == "logic":
                    cell.kind = "latch"
                elif text.startswith("clock_gating_integrated_cell"):
                    cell.kind = "gate"
    return cells


# BOOLEAN FUNCTIONS
# Liberty's order, loosest first: or, and, xor, then negation.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'()*&+|^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_not()
        while peek() == "^":
            take()
            node = ("xor", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(text)
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values) ^ MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def escaped_name(token):
    return token[1:].replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.parse(TOKEN.findall(text))

    def parse(self, tokens):
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements:
            if not statement:
                continue
            head = statement[0]
            if head in ("module", "endmodule", "wire"):
                continue
            if head == "endmodule":
                continue
            if head in ("input", "output", "inout"):
                self.declare(head, statement[1:])
            elif head == "assign":
                self.assign(statement[1:])
            else:
                self.instance(statement)

    def declare(self, direction, tokens):
        bits = None
        names = []
        index = 0
        while index < len(tokens):
            if tokens[index] == "[":
                high = int(tokens[index + 1])
                low = int(tokens[index + 3])
                bits = range(min(high, low), max(high, low) + 1)
                index += 5
                continue
            if tokens[index] == ",":
                index += 1
                continue
            token = tokens[index]
            name = escaped_name(token) if token.startswith("\\") else token
            names.extend([f"{name}[{bit}]" for bit in bits] if bits is not None else [name])
            index += 1
        (self.inputs if direction == "input" else self.outputs).extend(names)

    def reference(self, tokens, index):
        token = tokens[index]
        if token.startswith("\\"):
            return escaped_name(token), index + 1
        if re.match(r"\d+'", token):
            value = token.split("'")[1][1:]
            return ("1'b1" if value.strip("0") else "1'b0"), index + 1
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            return f"{token}[{tokens[index + 2]}]", index + 4
        return token, index + 1

    def expression(self, tokens, index):
        if tokens[index] == "{":
            nets = []
            index += 1
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                net, index = self.reference(tokens, index)
                nets.append(net)
            return nets, index + 1
        net, index = self.reference(tokens, index)
        return [net], index

    def assign(self, tokens):
        target, index = self.reference(tokens, 0)
        if tokens[index] != "=":
            fail(f"{self.path}: cannot read assign {' '.join(tokens)}")
        source, _ = self.reference(tokens, index + 1)
        self.aliases[target] = source

    def instance(self, tokens):
        master = tokens[0]
        name = escaped_name(tokens[1]) if tokens[1].startswith("\\") else tokens[1]
        pins = {}
        index = 3
        while index < len(tokens) - 1:
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ".":
                fail(f"{self.path}: cannot read the pins of {name}")
            pin = tokens[index + 1]
            if tokens[index + 3] == ")":
                index += 4
                continue
            nets, index = self.expression(tokens, index + 3)
            index += 1
            pins[pin] = nets
        self.instances[name] = (master, pins)


# REGISTER NAMES
def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def random_word(key, seed):
    return random.Random(f"{seed}:{key}").getrandbits(WIDTH)


class Design:
    def __init__(self, netlist, cells, args):
        self.netlist = netlist
        self.cells = cells
        self.args = args
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.start = {}
        self.endpoints = {}
        self.value = {}
        self.flops = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                # Fill, decap and tap cells have no signal pins.
                if not pins:
                    continue
                fail(f"{netlist.path}: no Liberty cell {master} for {name}")
            for pin, nets in pins.items():
                direction = cell.direction.get(pin)
                if direction is None:
                    fail(f"{netlist.path}: {master} has no pin {pin}")
                for bit, net in enumerate(reversed(nets)):
                    label = pin if len(nets) == 1 else f"{pin}[{bit}]"
                    if direction == "output":
                        self.driver[net] = (name, label)
                    else:
                        self.loads[net].append((name, label))
            if cell.kind == "flop":
                self.flops[register_key(name)] = name
        for target, source in netlist.aliases.items():
            self.driver[target] = ("=", source)
            self.loads[source].append(("=", target))

        # Start points: inputs, register and macro outputs
        for port in netlist.inputs:
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.zero):
                self.start[port] = 0
            else:
                self.start[port] = random_word(f"port:{port}", args.seed)
        self.start["1'b0"] = 0
        self.start["1'b1"] = MASK
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            sequential = cell.kind != "logic" or master in args.macros
            for pin, nets in pins.items():
                direction = cell.direction[pin]
                for bit, net in enumerate(reversed(nets)):
                    label = pin if len(nets) == 1 else f"{pin}[{bit}]"
                    key = self.endpoint_key(name, master, label)
                    if sequential and direction == "output":
                        self.start[net] = random_word(f"out:{key}", args.seed)
                    elif direction != "output" and self.is_endpoint(cell, master, label):
                        self.endpoints[key] = net
        for port in netlist.outputs:
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in args.ignore):
                self.endpoints[f"port:{port}"] = port

    def endpoint_key(self, name, master, label):
        cell = self.cells[master]
        if cell.kind == "flop":
            return f"{register_key(name)}/{label}"
        return f"{name}/{label}"

    def is_endpoint(self, cell, master, label):
        if master in self.args.macros:
            return True
        if cell.kind == "flop":
            return label == "D"
        if cell.kind in ("gate", "latch"):
            return label in ("ENA", "D")
        return False

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current in self.start:
                self.value[current] = self.start[current]
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                # An undriven net reads 0, as the sign-off's equivalence takes it.
                self.value[current] = 0
                stack.pop()
                continue
            name, pin = driver
            if name == "=":
                inputs = [pin]
            else:
                master, pins = self.netlist.instances[name]
                inputs = [nets[0] for input_pin, nets in pins.items()
                          if self.cells[master].direction[input_pin] == "input"]
            missing = [item for item in inputs if item not in self.value]
            if missing:
                if len(stack) > 200000:
                    fail(f"{self.netlist.path}: a loop through {current}")
                stack.extend(missing)
                continue
            if name == "=":
                self.value[current] = self.value[pin]
            else:
                master, pins = self.netlist.instances[name]
                cell = self.cells[master]
                values = {input_pin: self.value[nets[0]] for input_pin, nets in pins.items()
                          if cell.direction[input_pin] == "input"}
                function = cell.function.get(pin)
                if function is None:
                    fail(f"{self.netlist.path}: {master}/{pin} has no function")
                for input_pin in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function):
                    values.setdefault(input_pin, 0)
                self.value[current] = evaluate(parse_function(function), values)
            stack.pop()
        return self.value[net]


class Patch:
    """New logic for the changed end points, built from the new netlist's gates."""

    def __init__(self, old, new, args):
        self.old = old
        self.new = new
        self.args = args
        self.index = {}
        for net in sorted(set(old.driver) | set(old.start)):
            value = old.signature(net)
            if value in (0, MASK):
                continue
            # Register and port nets first, then gate outputs, so that the
            # patch reads the nets that the RTL names.
            rank = 0 if net in old.start else 1
            if value not in self.index or rank < self.index[value][0]:
                self.index[value] = (rank, net)
        self.built = {}
        self.cells = []
        self.connections = []
        self.reconnected = []
        self.new_nets = []
        self.buffered = {}
        self.registers = []

    def fresh_net(self):
        name = f"eco_net_{len(self.new_nets)}"
        self.new_nets.append(name)
        return name

    def add_cell(self, master, name=None):
        if name is None:
            name = f"eco_cell_{len(self.cells)}"
        if name in self.old.netlist.instances:
            fail(f"new cell {name} is already in {self.old.netlist.path}")
        self.cells.append((name, master))
        return name

    def new_register(self, net):
        driver = self.new.driver.get(net)
        if driver is None or driver[0] == "=":
            return None
        master = self.new.netlist.instances[driver[0]][0]
        if self.new.cells[master].kind == "logic" or register_key(driver[0]) in self.old.flops:
            return None
        return driver

    def reused(self, net):
        """The old net with the same function as a net of the new netlist, if any."""
        if net in ("1'b0", "1'b1"):
            return None
        driver = self.new.driver.get(net)
        if net in self.new.start and driver is not None:
            key = register_key(driver[0])
            if key in self.old.flops:
                master, pins = self.old.netlist.instances[self.old.flops[key]]
                return pins[driver[1]][0]
            return None
        if net in self.new.start and net in self.old.netlist.inputs:
            return net
        value = self.new.signature(net)
        if value in self.index:
            return self.index[value][1]
        return None

    def cone(self, net, gates):
        """The new netlist's gates that a copy of this net still needs."""
        stack = [net]
        while stack:
            current = stack.pop()
            if current in self.built or current in ("1'b0", "1'b1") or self.reused(current) is not None:
                continue
            if self.new_register(current) is not None:
                continue
            driver = self.new.driver.get(current)
            if driver is None or driver[0] == "=":
                fail(f"no driver for {current} in {self.new.netlist.path}")
            name, pin = driver
            if name in gates:
                continue
            gates[name] = current
            master, pins = self.new.netlist.instances[name]
            for input_pin, nets in pins.items():
                if self.new.cells[master].direction[input_pin] == "input":
                    stack.append(nets[0])
        return gates

    def port_input(self, port):
        # An input that 1.0 left unread gets a buffer of its own, as the flow
        # gives every port.
        if self.old.loads.get(port):
            return port
        if port not in self.buffered:
            name = self.add_cell(self.args.port_buffer, "eco_input_" + re.sub(r"\W", "_", port).strip("_"))
            output = self.fresh_net()
            self.connections.append((name, "A", port))
            self.connections.append((name, "Y", output))
            self.buffered[port] = output
        return self.buffered[port]

    def build(self, net):
        """The net of the patched design that carries this net of the new netlist."""
        if net in self.built:
            return self.built[net]
        if net in ("1'b0", "1'b1"):
            master = self.args.tie_high if net == "1'b1" else self.args.tie_low
            name = self.add_cell(master)
            output = self.fresh_net()
            self.connections.append((name, self.args.tie_pin[master], output))
            self.built[net] = output
            return output
        old_net = self.reused(net)
        if old_net is not None:
            result = self.port_input(old_net) if old_net in self.old.netlist.inputs else old_net
            self.built[net] = result
            return result
        register = self.new_register(net)
        if register is not None:
            return self.build_register(register[0], net)
        name, pin = self.new.driver[net]
        master, pins = self.new.netlist.instances[name]
        cell = self.add_cell(master)
        output = self.fresh_net()
        self.built[net] = output
        for input_pin, nets in pins.items():
            if self.new.cells[master].direction[input_pin] == "input":
                self.connections.append((cell, input_pin, self.build(nets[0])))
        self.connections.append((cell, pin, output))
        return output

    def build_register(self, name, output_net):
        master, pins = self.new.netlist.instances[name]
        cell = self.add_cell(master, name)
        output = self.fresh_net()
        self.built[output_net] = output
        self.registers.append(name)
        for pin, nets in pins.items():
            direction = self.new.cells[master].direction[pin]
            if direction == "output":
                if nets[0] != output_net:
                    fail(f"register {name} drives more than one net")
                self.connections.append((cell, pin, output))
            elif self.new.cells[master].kind == "flop" and pin == "D" or pin == "ENA":
                self.connections.append((cell, pin, self.build(nets[0])))
        return output

    def or_term(self, key):
        """A net of the new netlist whose or with the old end point gives the new one."""
        new_net = self.new.endpoints[key]
        target = self.new.signature(new_net)
        before = self.old.signature(self.old.endpoints[key])
        if before & ~target & MASK:
            return None
        needed = target & ~before & MASK
        best = None
        for name, output in self.cone(new_net, {}).items():
            value = self.new.signature(output)
            if needed & ~value & MASK or value & ~target & MASK:
                continue
            cost = len(self.cone(output, {}))
            if best is None or cost < best[0]:
                best = (cost, output)
        return best

    def starts(self, net):
        """The start points in the new netlist's cone of a net."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.new.start:
                found.add(current)
                continue
            driver = self.new.driver.get(current)
            if driver is None:
                continue
            if driver[0] == "=":
                stack.append(driver[1])
                continue
            master, pins = self.new.netlist.instances[driver[0]]
            for pin, nets in pins.items():
                if self.new.cells[master].direction[pin] == "input":
                    stack.append(nets[0])
        return found

    def product_term(self, key):
        """A product of start points and one new register that gives the missing term."""
        new_net = self.new.endpoints[key]
        target = self.new.signature(new_net)
        before = self.old.signature(self.old.endpoints[key])
        if before & ~target & MASK:
            return None
        needed = target & ~before & MASK
        support = sorted(self.starts(new_net))
        best = None
        for name in self.registers:
            register_net = self.new.netlist.instances[name][1]["QN"][0]
            # The register drives QN, so its value is the inverse.
            value = self.new.signature(register_net) ^ MASK
            if needed & ~value & MASK:
                continue
            literals = []
            for net in support:
                if net in ("1'b0", "1'b1") or self.new_register(net) is not None or self.reused(net) is None:
                    continue
                other = self.new.signature(net)
                if not needed & ~other & MASK:
                    literals.append((net, True, other))
                elif not needed & other:
                    literals.append((net, False, other ^ MASK))
            product = value
            for _, _, other in literals:
                product &= other
            if product & ~target & MASK:
                continue
            kept = list(literals)
            for literal in literals:
                trial = [item for item in kept if item is not literal]
                product = value
                for _, _, other in trial:
                    product &= other
                if not product & ~target & MASK:
                    kept = trial
            cost = 2 + max(1, (len(kept) + 2) // 3) + sum(1 for _, positive, _ in kept if not positive)
            if best is None or cost < best[0]:
                best = (cost, tuple((net, positive) for net, positive, _ in kept), register_net)
        return best

    def product(self, literals):
        """The net of an and of start point literals, built once."""
        if literals in self.built:
            return self.built[literals]
        nets = []
        for net, positive in literals:
            source = self.build(net)
            if not positive:
                inverter = self.add_cell(self.args.inverter)
                inverted = self.fresh_net()
                self.connections.append((inverter, "A", source))
                self.connections.append((inverter, "Y", inverted))
                source = inverted
            nets.append(source)
        while len(nets) > 1:
            group = nets[:4]
            nets = nets[4:]
            master = self.args.and_cells[len(group)]
            cell = self.add_cell(master)
            output = self.fresh_net()
            for index, net in enumerate(group):
                self.connections.append((cell, f"{'ABCD'[index]}", net))
            self.connections.append((cell, "Y", output))
            nets.append(output)
        self.built[literals] = nets[0]
        return nets[0]

    def register_value(self, register_net):
        key = ("value", register_net)
        if key not in self.built:
            inverter = self.add_cell(self.args.inverter)
            output = self.fresh_net()
            self.connections.append((inverter, "A", self.build(register_net)))
            self.connections.append((inverter, "Y", output))
            self.built[key] = output
        return self.built[key]

    def patch_endpoint(self, key):
        new_net = self.new.endpoints[key]
        full = len(self.cone(new_net, {}))
        choices = [(full, "copy", None)]
        term = self.or_term(key)
        if term is not None:
            choices.append((term[0] + 1, "or", term))
        product = self.product_term(key)
        if product is not None:
            choices.append((product[0], "product", product))
        # A term keeps the old logic, so it wins over a copy of the new cone
        # at any cost.
        if len(choices) > 1:
            choices = choices[1:]
        cost, kind, detail = min(choices, key=lambda item: item[0])
        instance, pin = key.rsplit("/", 1)
        old_instance = self.old.flops.get(instance, instance)
        old_net = self.old.endpoints[key]
        if kind == "copy":
            result = self.build(new_net)
        elif kind == "or":
            name = self.add_cell(self.args.or_cell)
            result = self.fresh_net()
            self.connections.append((name, "A", old_net))
            self.connections.append((name, "B", self.build(detail[1])))
            self.connections.append((name, "Y", result))
        else:
            _, literals, register_net = detail
            name = self.add_cell(self.args.and_or_cell)
            result = self.fresh_net()
            self.connections.append((name, "A1", self.product(literals)))
            self.connections.append((name, "A2", self.register_value(register_net)))
            self.connections.append((name, "B", old_net))
            self.connections.append((name, "Y", result))
        self.reconnected.append((old_instance, pin, old_net, result))
        return kind, cost

    def dead_cells(self):
        """Old gates left without a load once the end points take their new nets."""
        cut = collections.Counter((instance, pin) for instance, pin, _, _ in self.reconnected)
        used = collections.defaultdict(int)
        for net, loads in self.old.loads.items():
            used[net] = len(loads)
        for instance, pin, old_net, _ in self.reconnected:
            used[old_net] -= 1
        for name, pin, net in self.connections:
            if net in used and self.old.driver.get(net) is not None:
                master = self.new.cells.get(self.master_of(name))
                if master is not None and master.direction.get(pin) != "output":
                    used[net] += 1
        dead = []
        queue = [net for _, _, net, _ in self.reconnected]
        while queue:
            net = queue.pop()
            if used[net] > 0 or net in self.old.netlist.outputs:
                continue
            driver = self.old.driver.get(net)
            if driver is None or driver[0] == "=" or driver[0] in dead:
                continue
            master, pins = self.old.netlist.instances[driver[0]]
            if self.old.cells[master].kind != "logic" or master in self.args.macros:
                continue
            outputs = [nets[0] for pin, nets in pins.items() if self.old.cells[master].direction[pin] == "output"]
            if any(used[output] > 0 for output in outputs):
                continue
            dead.append(driver[0])
            for pin, nets in pins.items():
                if self.old.cells[master].direction[pin] == "input":
                    used[nets[0]] -= 1
                    queue.append(nets[0])
        return dead

    def master_of(self, name):
        for cell, master in self.cells:
            if cell == name:
                return master
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--zero", nargs="*", default=[])
    parser.add_argument("--ignore", nargs="*", default=[])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--port-buffer", default="HB1xp67_ASAP7_75t_R")
    parser.add_argument("--tie-high", default="TIEHIx1_ASAP7_75t_R")
    parser.add_argument("--tie-low", default="TIELOx1_ASAP7_75t_R")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--or-cell", default="OR2x2_ASAP7_75t_R")
    parser.add_argument("--and-or-cell", default="AO21x1_ASAP7_75t_R")
    parser.add_argument("--changes")
    parser.add_argument("--report")
    parser.add_argument("--expect-unchanged", action="store_true",
                        help="only compare the end points, and fail if any differs")
    args = parser.parse_args()
    args.tie_pin = {args.tie_high: "H", args.tie_low: "L"}
    args.and_cells = {2: "AND2x2_ASAP7_75t_R", 3: "AND3x1_ASAP7_75t_R", 4: "AND4x1_ASAP7_75t_R"}

    cells = read_liberty(args.liberty)
    old = Design(Netlist(args.old), cells, args)
    new = Design(Netlist(args.new), cells, args)
    print(f"eco_diff: {len(old.netlist.instances)} instances in {args.old}, {len(new.netlist.instances)} in {args.new}")

    changed = []
    added = []
    for key, net in sorted(new.endpoints.items()):
        if key not in old.endpoints:
            added.append(key)
        elif new.signature(net) != old.signature(old.endpoints[key]):
            changed.append(key)
    removed = sorted(key for key in old.endpoints if key not in new.endpoints)
    print(f"eco_diff: {len(changed)} changed end points, {len(added)} new, {len(removed)} gone")
    for key in changed:
        print(f"eco_diff: changed {key}")
    for key in added:
        print(f"eco_diff: new {key}")
    for key in removed:
        print(f"eco_diff: gone {key}")

    if args.expect_unchanged:
        if changed or added or removed:
            fail(f"{len(changed) + len(added) + len(removed)} end points differ")
        print("eco_diff: every end point has the same function")
        return
    if not args.changes or not args.report:
        fail("name --changes and --report")

    patch = Patch(old, new, args)
    kinds = {}
    for key in added + changed:
        instance = key.rsplit("/", 1)[0]
        if key in added:
            name = next(name for name in new.netlist.instances if register_key(name) == instance)
            if name not in patch.registers:
                patch.build_register(name, new.netlist.instances[name][1]["QN"][0])
            kinds[key] = "new register"
        else:
            kind, cost = patch.patch_endpoint(key)
            kinds[key] = f"{kind}, {cost} cells"
    dead = patch.dead_cells()
    write_changes(args, old, new, patch, dead, changed, added, kinds)


def clock_source(design, net):
    """The clock port behind a register's clock net, through clock gates and buffers."""
    seen = set()
    while net not in design.netlist.inputs:
        if net in seen:
            fail(f"clock loop at {net}")
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None:
            fail(f"undriven clock net {net}")
        name, pin = driver
        if name == "=":
            net = pin
            continue
        master, pins = design.netlist.instances[name]
        net = pins["CLK"][0] if "CLK" in pins else pins["A"][0]
    return net


def write_changes(args, old, new, patch, dead, changed, added, kinds):
    lines = [f"# Generated by scripts/eco_diff.py from {args.old} and {args.new}."]
    masters = dict(patch.cells)
    for name, master in patch.cells:
        lines.append(f"cell {name} {master}")
    for net in patch.new_nets:
        lines.append(f"net {net}")
    for name, pin, net in patch.connections:
        lines.append(f"pin {name} {pin} {net}")
    for instance, pin, old_net, net in patch.reconnected:
        lines.append(f"endpoint {instance} {pin} {net}")
    for name in dead:
        lines.append(f"remove {name}")

    # Each new register hangs on a leaf of its own clock: the old clock nets
    # of the registers that share its clock net in the new netlist.
    registers_on = collections.defaultdict(list)
    for name, (master, pins) in new.netlist.instances.items():
        if new.cells.get(master) is not None and new.cells[master].kind == "flop":
            registers_on[pins["CLK"][0]].append(name)
    for name in patch.registers:
        clock_net = new.netlist.instances[name][1]["CLK"][0]
        leaves = set()
        for other in registers_on[clock_net]:
            key = register_key(other)
            if key in old.flops and other not in patch.registers:
                leaves.add(old.netlist.instances[old.flops[key]][1]["CLK"][0])
        if not leaves:
            fail(f"no old register shares the clock of {name}")
        lines.append(f"clock {name} {clock_source(new, clock_net)} {' '.join(sorted(leaves))}")
    with open(args.changes, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # REPORT
    # The nets that the layout must route again: the new ones, the old ones
    # that gain or lose a pin here, one clock leaf for each new register at
    # most, and for each clock with new registers the scan link that they
    # join and its scan enable.
    counts = collections.Counter(master for _, master in patch.cells)
    gaining = set(net for _, _, net in patch.connections if not net.startswith("eco_net_"))
    losing = set(old_net for _, _, old_net, _ in patch.reconnected)
    for name in dead:
        for pin, nets in old.netlist.instances[name][1].items():
            losing.update(nets)
    roots = set(clock_source(new, new.netlist.instances[name][1]["CLK"][0]) for name in patch.registers)
    touched = len(patch.new_nets) + len(gaining | losing) + len(patch.registers) + 2 * len(roots)
    report = [f"end points changed: {len(changed)}", f"registers added: {len(added)}",
              f"cells added: {len(patch.cells)}", f"cells removed: {len(dead)}",
              f"nets added: {len(patch.new_nets)}",
              f"old nets that gain or lose a pin: {len(gaining | losing)}",
              f"clock leaves at most: {len(patch.registers)}",
              f"scan links and enables: {2 * len(roots)} ({', '.join(sorted(roots))})",
              f"nets to route at most: {touched}",
              f"end points reconnected: {len(patch.reconnected)}"]
    report += [f"  {key}: {kind}" for key, kind in sorted(kinds.items())]
    report += ["cells added by master:"] + [f"  {master}: {count}" for master, count in sorted(counts.items())]
    report += ["cells removed:"] + [f"  {name} {old.netlist.instances[name][0]}" for name in sorted(dead)]
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    for line in report[:10]:
        print(f"eco_diff: {line}")


if __name__ == "__main__":
    main()
