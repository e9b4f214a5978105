#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_diff  # noqa: E402
import metal_map  # noqa: E402

# Wire model of the layout, per um
OHM_PER_UM = 32.3
PF_PER_UM = 0.173e-3
NEW_NET_PREFIX = "metal_"


def fail(message):
    print(f"metal_views: {message}")
    sys.exit(1)


def read_records(path):
    uses, moves = [], []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "use" and len(words) >= 4:
            uses.append((words[1], words[2], [tuple(item.split("=", 1)) for item in words[3:]]))
        elif words[0] == "move" and len(words) == 4:
            moves.append(tuple(words[1:]))
        else:
            fail(f"{path}:{number}: unparsed record '{line}'")
    return uses, moves


# VERILOG
def verilog_name(net, ports):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net):
        return net
    if net in ports:
        return net
    return "\\" + net.replace("\\[", "[").replace("\\]", "]") + " "


def write_netlist(path, netlist, changes, new_nets, out):
    text = open(path).read()
    ports = set(netlist.inputs) | set(netlist.outputs)
    targets = collections.defaultdict(dict)
    for (instance, pin), (_, net) in changes.items():
        targets[instance][pin] = net
    statement = re.compile(r"\n ([A-Za-z0-9_]+) (\\\S+|[A-Za-z_][A-Za-z0-9_$]*) +\((.*?)\);", re.S)
    pieces = []
    last = 0
    done = set()
    for match in statement.finditer(text):
        raw = match.group(2)
        name = eco_diff.escaped_name(raw) if raw.startswith("\\") else raw
        if name not in targets:
            continue
        pins = {pin: nets[0] for pin, nets in netlist.instances[name][1].items()}
        pins.update(targets[name])
        body = ",\n    ".join(f".{pin}({verilog_name(net, ports)})" for pin, net in sorted(pins.items()))
        pieces += [text[last:match.start()], f"\n {match.group(1)} {raw} ({body});"]
        last = match.end()
        done.add(name)
    pieces.append(text[last:])
    if set(targets) - done:
        fail(f"{path} lacks {sorted(set(targets) - done)}")
    text = "".join(pieces)
    wires = "".join(f" wire {net};\n" for net in new_nets)
    at = text.find("\n wire ")
    if at < 0:
        fail(f"{path} declares no wire")
    with open(out, "w") as handle:
        handle.write(text[:at + 1] + wires + text[at + 1:])


# SPEF
def spef_names(lines):
    names = {}
    for line in lines:
        if line.startswith("*PORTS") or line.startswith("*D_NET"):
            break
        match = re.match(r"^\*(\d+) (\S+)$", line)
        if match:
            names[match.group(2).replace("\\", "")] = "*" + match.group(1)
    return names


def spef_escape(name):
    return re.sub(r"([.$\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--assignment", required=True)
    parser.add_argument("--netlist-out", required=True)
    parser.add_argument("--spef-out", required=True)
    parser.add_argument("--paths-out", required=True)
    args = parser.parse_args()

    cells = eco_diff.read_liberty(args.liberty)
    centres, ports = metal_map.read_def(args.base_def, metal_map.read_lef_sizes(args.lef))
    netlist = eco_diff.Netlist(args.base)
    uses, moves = read_records(args.assignment)

    changes = {}
    for spare, master, pins in uses:
        if spare not in netlist.instances or netlist.instances[spare][0] != master:
            fail(f"{spare} is no {master} of {args.base}")
        for pin, net in pins:
            old = netlist.instances[spare][1].get(pin, [None])[0]
            if old != net:
                changes[(spare, pin)] = (old, net)
    for instance, pin, net in moves:
        if instance not in netlist.instances or pin not in netlist.instances[instance][1]:
            fail(f"{args.base} has no pin {instance}/{pin}")
        changes[(instance, pin)] = (netlist.instances[instance][1][pin][0], net)
    new_nets = sorted({net for _, net in changes.values() if net.startswith(NEW_NET_PREFIX)})
    write_netlist(args.base, netlist, changes, new_nets, args.netlist_out)

    def direction(instance, pin):
        return cells[netlist.instances[instance][0]].direction[pin]

    def point(owner):
        return centres[owner] if owner in centres else ports[owner]

    def length(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    lines = open(args.spef).read().split("\n")
    names = spef_names(lines)
    numbers = {number: name for name, number in names.items()}
    io_ports = set(netlist.inputs) | set(netlist.outputs)

    def node_name(owner, pin):
        raw = owner.replace("\\", "")
        return f"{names.get(raw, spef_escape(raw))}:{pin}"

    def owner_of(node):
        raw = numbers.get(node, node.replace("\\", ""))
        for name in (raw, raw.replace("[", "\\[").replace("]", "\\]")):
            if name in centres:
                return name
        return None

    gaining = collections.defaultdict(list)
    losing = collections.defaultdict(list)
    for (instance, pin), (old, new) in changes.items():
        if old:
            losing[old].append((instance, pin))
        gaining[new].append((instance, pin))
    touched = set(gaining) | set(losing)
    keys = {net.replace("\\", ""): net for net in touched}

    # Existing nets: a new pin hangs on the nearest pin of the net, a lost pin
    # becomes an inner node of its old network.
    notes = []
    out = []
    done = set()
    index = 0
    while index < len(lines):
        match = re.match(r"^\*D_NET (\S+) (\S+)$", lines[index])
        if not match:
            out.append(lines[index])
            index += 1
            continue
        end = lines.index("*END", index)
        block = lines[index:end + 1]
        raw = numbers.get(match.group(1), match.group(1).replace("\\", ""))
        net = keys.get(raw)
        if net is None:
            out += block
            index = end + 1
            continue
        done.add(net)
        total = float(match.group(2))
        cap_at, res_at = block.index("*CAP"), block.index("*RES")
        conn = [line for line in block[2:cap_at] if line.strip()]
        caps = [line for line in block[cap_at + 1:res_at] if line.strip()]
        resistors = [line for line in block[res_at + 1:-1] if line.strip()]
        renamed = {}
        for number, (instance, pin) in enumerate(sorted(losing[net]), 9001):
            renamed[node_name(instance, pin)] = f"{match.group(1)}:{number}"
        conn = [line for line in conn if line.split()[1] not in renamed]
        caps = [" ".join(renamed.get(word, word) for word in line.split()) for line in caps]
        resistors = [" ".join(renamed.get(word, word) for word in line.split()) for line in resistors]
        taps = []
        for line in conn:
            words = line.split()
            if words[0] == "*P":
                taps.append((words[1], ports[words[1]]))
            else:
                owner = owner_of(words[1].rsplit(":", 1)[0])
                if owner is not None:
                    taps.append((words[1], centres[owner]))
        for instance, pin in sorted(gaining[net]):
            node = node_name(instance, pin)
            near, distance = min(((tap, length(point(instance), place)) for tap, place in taps),
                                 key=lambda item: item[1], default=(None, 0.0))
            kind = "O" if direction(instance, pin) == "output" else "I"
            conn.append(f"*I {node} {kind} *D {netlist.instances[instance][0]}")
            caps.append(f"{len(caps) + 1} {node} {distance * PF_PER_UM:.6g}")
            if near is None:
                fail(f"{net} has no pin in {args.spef} to join {instance}/{pin} to")
            resistors.append(f"{len(resistors) + 1} {near} {node} {max(distance * OHM_PER_UM, 0.01):.6g}")
            total += distance * PF_PER_UM
            notes.append(f"tap {net} {instance}/{pin} {distance:.1f}")
        out += [f"*D_NET {match.group(1)} {total:.6g}", "*CONN"] + conn + ["*CAP"] + caps + ["*RES"] + resistors
        out.append("*END")
        index = end + 1

    # New nets: a star from the driver
    for net in sorted(touched - done):
        pins = [(owner, pin) for owner, (_, connections) in netlist.instances.items()
                for pin, nets in connections.items() if nets[0] == net and (owner, pin) not in changes]
        pins += gaining[net]
        drivers = [item for item in pins if direction(*item) == "output"]
        loads = sorted(item for item in pins if direction(*item) != "output")
        if net in netlist.inputs:
            source, place, conn = net, ports[net], [f"*P {net} I"]
        elif len(drivers) == 1:
            source, place = node_name(*drivers[0]), point(drivers[0][0])
            conn = [f"*I {source} O *D {netlist.instances[drivers[0][0]][0]}"]
        else:
            fail(f"{net} has {len(drivers)} drivers")
        caps = [f"1 {source} 0"]
        resistors = []
        total = 0.0
        for owner, pin in loads:
            node = node_name(owner, pin)
            distance = length(place, point(owner))
            conn.append(f"*I {node} I *D {netlist.instances[owner][0]}")
            caps.append(f"{len(caps) + 1} {node} {distance * PF_PER_UM:.6g}")
            resistors.append(f"{len(resistors) + 1} {source} {node} {max(distance * OHM_PER_UM, 0.01):.6g}")
            total += distance * PF_PER_UM
            notes.append(f"wire {net} {owner}/{pin} {distance:.1f}")
        name = net if net in io_ports else spef_escape(net.replace("\\", ""))
        out += [f"*D_NET {name} {total:.6g}", "*CONN"] + conn + ["*CAP"] + caps + ["*RES"] + resistors
        out += ["*END", ""]
    with open(args.spef_out, "w") as handle:
        handle.write("\n".join(out) + "\n")

    # Paths to report: into each used flop and moved pin, through each changed net
    paths = [f"pin {spare}/D" for spare, master, _ in uses if master.startswith("SDFH")]
    paths += [f"pin {instance}/{pin}" for instance, pin, _ in moves]
    paths += [f"net {net}" for net in sorted(touched) if not re.match(r"spare\.g\d+\.tie$", net)]
    with open(args.paths_out, "w") as handle:
        handle.write("\n".join(paths + [f"# {note}" for note in notes]) + "\n")
    print(f"metal_views: {len(changes)} pins changed, {len(new_nets)} new nets, wrote {args.netlist_out} and {args.spef_out}")


if __name__ == "__main__":
    main()
