#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"prune_def: {message}")
    sys.exit(1)


def read_tech(path):
    """Routing layers in order and the two routing layers of each via."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    routing = []
    vias = {}
    layer = None
    via = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer = words[1]
        elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
            routing.append(layer)
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif words[0] == "LAYER" and via is not None:
            vias[via].append(words[1].rstrip(";"))
        elif words[0] == "END" and len(words) == 2 and words[1] == via:
            via = None
    if not routing:
        fail(f"{path} has no routing layer")
    for name, layers in vias.items():
        vias[name] = [layer for layer in layers if layer in routing]
    return routing, vias


class Element:
    def __init__(self, statement, kind, layers, points, via=None):
        self.statement = statement
        self.kind = kind          # segment, via or patch
        self.layers = layers      # one layer, or a via's two
        self.points = points      # both ends of a segment, the place of a via or patch
        self.via = via

    def touches(self, layer, point):
        if layer not in self.layers:
            return False
        if self.kind != "segment":
            return point == self.points[0]
        (x0, y0), (x1, y1) = self.points
        x, y = point
        return min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1) and (x0 == x1 or y0 == y1)


def parse_statement(index, text, vias):
    """A routing statement's segments, vias and patches."""
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    if not words:
        fail(f"empty routing statement {index}")
    layer = words[0]
    elements = []
    last = None
    position = 1
    while position < len(words):
        word = words[position]
        if word == "(":
            close = words.index(")", position)
            values = words[position + 1:close]
            if len(values) < 2:
                fail(f"unparsed point in '{text}'")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            point = (x, y)
            if last is not None:
                elements.append(Element(index, "segment", [layer], [last, point]))
            last = point
            position = close + 1
        elif word == "RECT":
            close = words.index(")", position)
            if last is None:
                fail(f"patch without a point in '{text}'")
            elements.append(Element(index, "patch", [layer], [last]))
            position = close + 1
        elif word in vias:
            if last is None:
                fail(f"via without a point in '{text}'")
            layers = vias[word]
            if len(layers) != 2 or layer not in layers:
                fail(f"via {word} does not sit on {layer} in '{text}'")
            elements.append(Element(index, "via", layers, [last], word))
            layer = layers[1] if layers[0] == layer else layers[0]
            position += 1
        else:
            fail(f"unparsed word '{word}' in '{text}'")
    if not elements:
        # A lone point is a zero-length wire: it joins whatever lies there.
        if last is None:
            fail(f"unparsed routing statement '{text}'")
        elements.append(Element(index, "segment", [layer], [last, last]))
    return elements


def prune(name, statements, terminals, allowed, routing, vias):
    """Statements left once the wiring that joins no two remaining pins is cut."""
    elements = []
    for index, text in enumerate(statements):
        elements += parse_statement(index, text, vias)
    edges = [element for element in elements if element.kind != "patch"]

    # Nodes are a layer and a point: the ends of segments, the places of vias
    # and every point where one element meets a segment. A segment joins the
    # nodes along it in turn, a via its two layers at its place.
    nodes = set()
    for element in edges:
        if element.kind == "via":
            nodes |= {(layer, element.points[0]) for layer in element.layers}
        else:
            nodes |= {(element.layers[0], point) for point in element.points}
    links = []
    for number, element in enumerate(edges):
        if element.kind == "via":
            links.append((number, [(layer, element.points[0]) for layer in element.layers]))
            continue
        layer = element.layers[0]
        (x0, y0), (x1, y1) = element.points
        along = sorted((node for node in nodes if node[0] == layer and element.touches(layer, node[1])),
                       key=lambda node: (node[1][0] - x0) ** 2 + (node[1][1] - y0) ** 2)
        if len(along) == 1:
            links.append((number, along * 2))
        for first, second in zip(along, along[1:]):
            links.append((number, [first, second]))

    def on_terminal(node):
        layer, (x, y) = node
        return any(box_layer == layer and x0 <= x <= x1 and y0 <= y <= y1
                   for box_layer, x0, y0, x1, y1 in terminals)

    # A via belongs to the layer above it, so that a pin's V1 via may change.
    def held(number):
        return max(edges[number].layers, key=routing.index) not in allowed

    nodes_of = defaultdict(set)
    at = defaultdict(set)
    for link, (number, pair) in enumerate(links):
        nodes_of[number] |= set(pair)
        for node in pair:
            at[node].add(link)

    def dead(ends, fixed):
        # Links that lie on no path between two ends, cut from the loose ends in
        # turn; the links of fixed elements stay.
        cut = set()
        pending = list(at)
        while pending:
            node = pending.pop()
            live = at[node] - cut
            if node in ends or not live:
                continue
            loops = {link for link in live if links[link][1][0] == links[link][1][1]}
            if len(live - loops) > 1:
                continue
            for link in live:
                if links[link][0] not in fixed:
                    cut.add(link)
                    pending += links[link][1]
        return cut

    def whole(cut):
        return {number for number in range(len(edges))
                if all(link in cut for link in range(len(links)) if links[link][0] == number)}

    ends = {node for node in nodes if on_terminal(node)}
    if len(ends) < 2:
        ends = set()
    held_edges = {number for number in range(len(edges)) if held(number)}
    near_held = {other for number in held_edges for other in range(len(edges)) if nodes_of[other] & nodes_of[number]}
    cut_edges = whole(dead(ends, held_edges | near_held))
    unused = whole(dead(ends, set())) - cut_edges

    kept = [element for number, element in enumerate(edges) if number not in cut_edges]
    gone = {id(edges[number]) for number in cut_edges}
    for element in elements:
        if element.kind == "patch" and element.layers[0] in allowed:
            if not any(other.touches(element.layers[0], element.points[0]) for other in kept):
                gone.add(id(element))
    dropped = set()
    partly = 0
    for index in range(len(statements)):
        state = {id(element) in gone for element in elements if element.statement == index}
        if state == {True}:
            dropped.add(index)
        elif len(state) > 1:
            partly += 1
    dangling = sorted({max(edges[number].layers, key=routing.index) for number in unused})
    left = [text for index, text in enumerate(statements) if index not in dropped]
    return left, len(dropped), len(unused) + partly, dangling


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--terminals", required=True, help="pins left on each net to prune, with their shapes")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--layers", required=True, help="span of routing layers that may change, such as M2-M5")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    routing, vias = read_tech(args.tech)
    low, _, high = args.layers.partition("-")
    if low not in routing or high not in routing:
        fail(f"no routing layers {args.layers}")
    allowed = set(routing[routing.index(low):routing.index(high) + 1])

    terminals = {}
    try:
        for number, line in enumerate(open(args.terminals), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "net" and len(words) == 2:
                terminals.setdefault(words[1], [])
            elif words[0] == "pin" and len(words) == 7 and words[1] in terminals:
                terminals[words[1]].append((words[2], *map(int, words[3:])))
            else:
                fail(f"{args.terminals}:{number}: unparsed line '{line.strip()}'")
        lines = open(args.def_file).read().splitlines(keepends=True)
    except (OSError, ValueError) as error:
        fail(str(error))

    try:
        start = next(k for k, line in enumerate(lines) if line.startswith("NETS "))
        end = next(k for k, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        fail("no NETS section")
    output = lines[:start + 1]
    found = set()
    k = start + 1
    while k < end:
        first = lines[k]
        entry = [first]
        while not entry[-1].rstrip().endswith(";"):
            k += 1
            if k >= end:
                fail("NETS ends inside a net")
            entry.append(lines[k])
        k += 1
        words = first.split()
        if len(words) < 2 or words[1] not in terminals:
            output += entry
            continue
        name = words[1]
        found.add(name)
        text = "".join(entry)
        routed = re.search(r"\+ ROUTED ", text)
        if not routed:
            output += entry
            print(f"prune_def: {name} has no wiring")
            continue
        head = text[:routed.start()].rstrip()
        body = text[routed.end():].rstrip()
        if not body.endswith(";") or "+" in body:
            fail(f"{name}: unparsed wiring after its routing statements")
        statements = [part.strip() for part in re.split(r"\bNEW\b", body[:-1])]
        left, dropped, unused, dangling = prune(name, statements, terminals[name], allowed, routing, vias)
        indent = re.match(r"\s*", first).group(0)
        if left:
            wiring = f"{indent}  + ROUTED {left[0]}\n" + "".join(f"{indent}  NEW {part}\n" for part in left[1:])
            output.append(f"{head}\n{wiring.rstrip()} ;\n")
        else:
            output.append(f"{head} ;\n")
        note = f", {unused} dead shapes kept beside held wiring on {' '.join(dangling)}" if unused else ""
        print(f"prune_def: {name} loses {dropped} of {len(statements)} routing statements{note}")
    missing = sorted(set(terminals) - found)
    if missing:
        fail(f"no net {missing[0]} in {args.def_file}")
    output += lines[end:]
    with open(args.out, "w") as handle:
        handle.writelines(output)


if __name__ == "__main__":
    main()
