#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|SL|R))\s+[\w\\]", re.M)


def read_models(paths):
    models = {}
    for path in paths:
        text = Path(path).read_text()
        for name, ports, body in MODULE.findall(text):
            directions = {}
            for kind, names in DIRECTION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = kind
            order = [port.strip() for port in ports.split(",") if port.strip()]
            models[name] = [(port, directions.get(port)) for port in order]
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    models = read_models(args.models)
    if not models:
        sys.exit("vt_cell_models: no cell models read")

    used = set()
    for netlist in args.netlist:
        used.update(INSTANCE.findall(Path(netlist).read_text()))

    # LVT and SLVT cells share the function of the RVT cell of the same name
    missing = []
    lines = ["// Written by scripts/vt_cell_models.py", ""]
    for name in sorted(used):
        if name.endswith("_R"):
            if name not in models:
                missing.append(name)
            continue
        base = re.sub(r"_(L|SL)$", "_R", name)
        if base not in models:
            missing.append(name)
            continue
        ports = models[base]
        if any(kind is None for _, kind in ports):
            sys.exit(f"vt_cell_models: no direction for a port of {base}")
        lines.append(f"module {name} ({', '.join(port for port, _ in ports)});")
        for port, kind in ports:
            lines.append(f"  {kind} {port};")
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines.append(f"  {base} u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")

    if missing:
        sys.exit("vt_cell_models: no model for " + " ".join(sorted(missing)))
    Path(args.out).write_text("\n".join(lines))
    print(f"vt_cell_models: {len(used)} cell types, {sum(1 for n in used if not n.endswith('_R'))} aliases")


if __name__ == "__main__":
    main()
