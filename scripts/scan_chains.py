#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+)$")


def read_report(path, clocks, count):
    report = Path(path)
    if not report.is_file():
        sys.exit(f"scan_chains: no chain report {path}")
    chains = {}
    for number, line in enumerate(report.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = LINE.match(line.strip())
        if not match:
            sys.exit(f"scan_chains: {path}:{number}: unparsed line: {line}")
        index, clock, length, first, last = match.groups()
        index = int(index)
        if clock not in clocks:
            sys.exit(f"scan_chains: {path}:{number}: clock {clock} is not one of {' '.join(clocks)}")
        if index in chains:
            sys.exit(f"scan_chains: {path}:{number}: chain {index} given twice")
        if int(length) < 1:
            sys.exit(f"scan_chains: {path}:{number}: chain {index} is empty")
        chains[index] = {"clock": clock, "length": int(length), "first": first, "last": last}
    if sorted(chains) != list(range(count)):
        sys.exit(f"scan_chains: {path} gives chains {sorted(chains)}, expected 0 to {count - 1}")
    return chains


def netlist_name(report_name):
    return "\\" + report_name.replace("\\[", "[").replace("\\]", "]") + " "


def write_plusargs(chains, clocks, out):
    # Every scan cell of the kit drives its successor from QN, so a chain inverts
    # once per cell.
    words = [f"+chains={len(chains)}"]
    for index, chain in sorted(chains.items()):
        words.append(f"+length_{index}={chain['length']}")
        words.append(f"+inversion_{index}={chain['length'] % 2}")
        words.append(f"+domain_{index}={clocks.index(chain['clock'])}")
    Path(out).write_text("\n".join(words) + "\n")
    longest = max(chain["length"] for chain in chains.values())
    print(f"scan_chains: {len(chains)} chains, longest {longest}")


def swap_first_inputs(chains, netlist, out, pair):
    # The scan inputs of the first cells of two chains trade places.
    text = Path(netlist).read_text()
    found = []
    for index in pair:
        name = netlist_name(chains[index]["first"])
        start = text.find(name)
        if start < 0:
            sys.exit(f"scan_chains: first cell of chain {index} not in {netlist}")
        end = text.find(";", start)
        match = re.search(r"\.SI\(([^)]*)\)", text[start:end])
        if not match:
            sys.exit(f"scan_chains: no SI pin on the first cell of chain {index}")
        found.append((start + match.start(1), start + match.end(1), match.group(1)))
    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(found)
    text = (text[:first_start] + second_net + text[first_end:second_start] + first_net
            + text[second_end:])
    Path(out).write_text(text)
    print(f"scan_chains: SI nets {first_net} and {second_net} swapped in {out}")


def skip_first_cell(chains, netlist, out, index):
    # The second cell of the chain takes its scan input from the chain's input,
    # so the chain loses its first cell.
    text = Path(netlist).read_text()
    name = netlist_name(chains[index]["first"])
    start = text.find(name)
    if start < 0:
        sys.exit(f"scan_chains: first cell of chain {index} not in {netlist}")
    cell = text[start:text.find(";", start)]
    scan_in = re.search(r"\.SI\(([^)]*)\)", cell)
    output = re.search(r"\.QN\(([^)]*)\)", cell)
    if not (scan_in and output):
        sys.exit(f"scan_chains: no SI or QN on the first cell of chain {index}")
    pin = f".SI({output.group(1)})"
    if text.count(pin) != 1:
        sys.exit(f"scan_chains: {output.group(1)} drives {text.count(pin)} scan inputs")
    text = text.replace(pin, f".SI({scan_in.group(1)})")
    Path(out).write_text(text)
    print(f"scan_chains: chain {index} bypasses its first cell in {out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "hclk"])
    parser.add_argument("--count", type=int, default=16)
    parser.add_argument("--plusargs")
    parser.add_argument("--netlist")
    parser.add_argument("--swap", type=int, nargs=2)
    parser.add_argument("--skip", type=int)
    parser.add_argument("--out")
    args = parser.parse_args()

    chains = read_report(args.report, args.clocks, args.count)
    if args.plusargs:
        write_plusargs(chains, args.clocks, args.plusargs)
    if args.swap:
        if not (args.netlist and args.out):
            sys.exit("scan_chains: --swap needs --netlist and --out")
        swap_first_inputs(chains, args.netlist, args.out, args.swap)
    if args.skip is not None:
        if not (args.netlist and args.out):
            sys.exit("scan_chains: --skip needs --netlist and --out")
        skip_first_cell(chains, args.netlist, args.out, args.skip)


if __name__ == "__main__":
    main()
