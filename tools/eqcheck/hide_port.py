#!/usr/bin/env python3
"""Copy a flat netlist with one output port of its top turned into an internal wire."""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: hide_port.py NETLIST OUTPUT PORT")
    source, target, port = sys.argv[1:]
    text = open(source).read()

    # The port list of the only module, up to its closing parenthesis.
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"hide_port: no module header in {source}")
    names = re.findall(r"[\w$\\]+", header.group(1))
    if names.count(port) != 1:
        sys.exit(f"hide_port: port {port} is not in the header of {source} exactly once")
    ports = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + ports + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    found = declaration.findall(text)
    if len(found) != 1:
        sys.exit(f"hide_port: {len(found)} output declarations of {port} in {source}, expected one")
    text = declaration.sub(lambda m: f"{m.group(1)}wire{m.group(2).replace('wire', '', 1)}{port};", text)

    if re.search(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", text, re.M) is None:
        sys.exit(f"hide_port: {port} did not become a wire")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
